// ============================================================================
// dmp_egress_fifo.v
// Egress FIFO from core_clk to the fronthaul stream
// ============================================================================

module dmp_egress_fifo (
    input  wire        core_clk,
    input  wire        core_rst_n_raw,
    input  wire        fh_clk,
    input  wire        fh_rst_n_raw,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        wr_valid,
    input  wire [73:0] wr_data,
    output reg  [4:0]  wr_used,
    output reg         wr_open,
    output reg         fh_reset_seen,

    output reg  [63:0] fh_tdata,
    output reg  [7:0]  fh_tkeep,
    output reg         fh_tlast,
    output reg         fh_tuser,
    output wire        fh_tvalid,
    input  wire        fh_tready
);

localparam       DEPTH = 16;
localparam       WIDTH = 74;
localparam [4:0] FULL  = 5'd16;

function [4:0] gray_to_binary;
    input [4:0] gray;
    integer k;
    begin
        gray_to_binary[4] = gray[4];
        for (k = 3; k >= 0; k = k - 1) begin
            gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
        end
    end
endfunction

// ============================================================================
// Resets and crossings
// ============================================================================

wire core_rst_n;
wire fh_rst_n;

dmp_sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
);

dmp_sync_reset u_fh_reset (
    .clk       (fh_clk),
    .rst_n_in  (fh_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (fh_rst_n)
);

wire fh_running_core;
wire close_req_fh;
wire close_ack_core;

reg  close_req;
reg  close_ack;

dmp_sync_bit u_fh_reset_sync (
    .clk (core_clk),
    .d   (fh_rst_n),
    .q   (fh_running_core)
);

dmp_sync_bit u_close_req_sync (
    .clk (fh_clk),
    .d   (close_req),
    .q   (close_req_fh)
);

dmp_sync_bit u_close_ack_sync (
    .clk (core_clk),
    .d   (close_ack),
    .q   (close_ack_core)
);

reg  [4:0] wr_gray;
reg  [4:0] rd_gray;
wire [4:0] wr_gray_fh;
wire [4:0] rd_gray_core;

genvar i;

generate
    for (i = 0; i < 5; i = i + 1) begin : g_pointer_sync
        dmp_sync_bit u_wr_sync (
            .clk (fh_clk),
            .d   (wr_gray[i]),
            .q   (wr_gray_fh[i])
        );

        dmp_sync_bit u_rd_sync (
            .clk (core_clk),
            .d   (rd_gray[i]),
            .q   (rd_gray_core[i])
        );
    end
endgenerate

// ============================================================================
// Core side
// ============================================================================

reg  [4:0] wr_bin;

wire       write_en    = wr_valid & wr_open;
wire [4:0] wr_bin_next = wr_bin + {4'd0, write_en};
wire [4:0] rd_bin_core = gray_to_binary(rd_gray_core);
wire [4:0] used_next   = wr_bin_next - rd_bin_core;
wire       fh_in_reset = ~fh_running_core;
wire       open_next   = ~close_req & ~close_ack_core & fh_running_core & (used_next != FULL);

// The write pointer is cleared by the fh reset copy only. A core reset
// leaves it alone, so the fh side never sees it jump and instead drops the
// content by taking its read pointer up to it.
always @(posedge core_clk) begin
    if (fh_in_reset) begin
        wr_bin  <= 5'd0;
        wr_gray <= 5'd0;
    end else begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
end

// Close request, held from reset until the fh side acknowledges
always @(posedge core_clk) begin
    if (!core_rst_n) begin
        close_req <= 1'b1;
    end else if (close_ack_core) begin
        close_req <= 1'b0;
    end
end

// Room report, no room while closed
always @(posedge core_clk) begin
    fh_reset_seen <= fh_in_reset;
end

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        wr_open <= 1'b0;
        wr_used <= FULL;
    end else begin
        wr_open <= open_next;
        wr_used <= open_next ? used_next : FULL;
    end
end

// Entries, one clock gate each
wire [DEPTH*WIDTH-1:0] entries;

generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
        wire             entry_clk;
        reg  [WIDTH-1:0] data_q;

        dmp_icg u_icg (
            .clk     (core_clk),
            .en      (write_en & (wr_bin[3:0] == i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always @(posedge entry_clk) begin
            data_q <= wr_data;
        end

        assign entries[i*WIDTH +: WIDTH] = data_q;
    end
endgenerate

// ============================================================================
// Fronthaul side
// ============================================================================

reg  [4:0] rd_bin;
reg        closing;
reg        mid_frame;
reg        valid_q;

wire [4:0]       wr_bin_fh  = gray_to_binary(wr_gray_fh);
wire [4:0]       rd_bin_inc = rd_bin + 5'd1;
wire [WIDTH-1:0] head_word  = entries[rd_bin[3:0]*WIDTH +: WIDTH];

wire beat_done   = fh_tvalid & fh_tready;
wire output_free = ~fh_tvalid | fh_tready;
wire not_empty   = (rd_bin != wr_bin_fh);
wire mid_after   = beat_done ? ~fh_tlast : mid_frame;

wire load_entry  = ~close_req_fh & ~closing & ~close_ack & output_free & not_empty;
wire load_close  = closing & ~close_ack & output_free & mid_after;
wire close_done  = closing & ~close_ack & output_free & ~mid_after;
wire flushing    = close_ack;

// Close sequence
always @(posedge fh_clk) begin
    if (!fh_rst_n) begin
        closing   <= 1'b0;
        close_ack <= 1'b0;
    end else if (flushing) begin
        closing   <= 1'b0;
        close_ack <= close_req_fh;
    end else if (close_done) begin
        closing   <= 1'b0;
        close_ack <= 1'b1;
    end else if (close_req_fh) begin
        closing   <= 1'b1;
    end
end

// Read pointer, parked on the write pointer while flushing
always @(posedge fh_clk) begin
    if (!fh_rst_n) begin
        rd_bin  <= 5'd0;
        rd_gray <= 5'd0;
    end else if (flushing) begin
        rd_bin  <= wr_bin_fh;
        rd_gray <= wr_gray_fh;
    end else if (load_entry) begin
        rd_bin  <= rd_bin_inc;
        rd_gray <= rd_bin_inc ^ (rd_bin_inc >> 1);
    end
end

// Frame state of the stream
always @(posedge fh_clk) begin
    if (!fh_rst_n) begin
        mid_frame <= 1'b0;
    end else if (beat_done) begin
        mid_frame <= ~fh_tlast;
    end
end

// Output beat. fh_tvalid falls as the reset asserts, so that the MAC takes
// no beat at the edge before the register's synchronous clear. The register
// is 0 by the release, so the gate adds no pulse.
assign fh_tvalid = valid_q & fh_rst_n;

always @(posedge fh_clk) begin
    if (!fh_rst_n) begin
        valid_q   <= 1'b0;
        fh_tlast  <= 1'b0;
        fh_tuser  <= 1'b0;
        fh_tkeep  <= 8'd0;
    end else if (load_entry) begin
        valid_q   <= 1'b1;
        fh_tlast  <= head_word[72];
        fh_tuser  <= head_word[73];
        fh_tkeep  <= head_word[71:64];
    end else if (load_close) begin
        valid_q   <= 1'b1;
        fh_tlast  <= 1'b1;
        fh_tuser  <= 1'b1;
        fh_tkeep  <= 8'd0;
    end else if (beat_done) begin
        valid_q   <= 1'b0;
    end
end

always @(posedge fh_clk) begin
    if (load_entry) begin
        fh_tdata <= head_word[63:0];
    end else if (load_close) begin
        fh_tdata <= 64'd0;
    end
end

endmodule
