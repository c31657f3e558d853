// ============================================================================
// dmp_ingress_fifo.v
// Sample FIFO from rx_clk to core_clk with head report
// ============================================================================

module dmp_ingress_fifo (
    input  wire        rx_clk,
    input  wire        rx_rst_n_raw,
    input  wire        core_clk,
    input  wire        core_rst_n_raw,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire [63:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_first,

    input  wire        pop,
    input  wire [3:0]  claim_add,
    input  wire        claim_release,

    output reg  [63:0] head_word,
    output reg         head_first,
    output reg         head_valid,

    output reg         report_ready,
    output reg         report_head,
    output reg  [4:0]  report_slot,
    output reg  [3:0]  report_symbol,

    output wire        busy,
    output wire        overflow_event,
    output wire        rx_reset_event
);

localparam [1:0] WRITE  = 2'd0;
localparam [1:0] FLUSH  = 2'd1;
localparam [1:0] SETTLE = 2'd2;
localparam [1:0] HUNT   = 2'd3;

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------
// The write side is cleared by either reset. The read side keeps its own
// copy of the rx reset, so that an rx reset alone empties both sides.
wire rx_rst_n;
wire rx_copy_rst_n;

wire write_reset_in = rx_rst_n_raw & core_rst_n_raw;

dmp_sync_reset u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (write_reset_in),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n)
);

dmp_sync_reset u_rx_copy_sync (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (rx_copy_rst_n)
);

wire read_rst_n = core_rst_n & rx_copy_rst_n;

// ----------------------------------------------------------------------------
// Sample input register
// ----------------------------------------------------------------------------
reg [63:0] in_data;
reg        in_first;
reg        in_valid;

always @(posedge rx_clk) begin
    in_data  <= rx_data;
    in_first <= rx_first;
end

always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
        in_valid <= 1'b0;
    end else begin
        in_valid <= rx_valid;
    end
end

// ----------------------------------------------------------------------------
// Pointer crossings
// ----------------------------------------------------------------------------
reg  [5:0] wr_ptr;
reg  [5:0] wr_gray;
reg  [5:0] rd_ptr;
reg  [5:0] rd_gray;
wire [5:0] wr_gray_seen;
wire [5:0] rd_gray_seen;

genvar bit_index;
generate
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_pointer_sync
        dmp_sync_bit u_wr_sync (
            .clk (core_clk),
            .d   (wr_gray[bit_index]),
            .q   (wr_gray_seen[bit_index])
        );

        dmp_sync_bit u_rd_sync (
            .clk (rx_clk),
            .d   (rd_gray[bit_index]),
            .q   (rd_gray_seen[bit_index])
        );
    end
endgenerate

function [5:0] gray_to_binary;
    input [5:0] gray;
    integer i;
    begin
        gray_to_binary[5] = gray[5];
        for (i = 4; i >= 0; i = i - 1) begin
            gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    end
endfunction

// ----------------------------------------------------------------------------
// Flush handshake
// ----------------------------------------------------------------------------
reg  flush_request;
reg  flush_ack;
wire flush_seen;
wire flush_ack_seen;

dmp_sync_bit u_flush_sync (
    .clk (core_clk),
    .d   (flush_request),
    .q   (flush_seen)
);

dmp_sync_bit u_flush_ack_sync (
    .clk (rx_clk),
    .d   (flush_ack),
    .q   (flush_ack_seen)
);

// ----------------------------------------------------------------------------
// Write side
// ----------------------------------------------------------------------------
reg [1:0] write_state;
reg [5:0] rd_seen;

always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
        rd_seen <= 6'd0;
    end else begin
        rd_seen <= gray_to_binary(rd_gray_seen);
    end
end

wire full       = (wr_ptr[5] != rd_seen[5]) && (wr_ptr[4:0] == rd_seen[4:0]);
wire empty_seen = (wr_ptr == rd_seen);

wire offered = in_valid && ((write_state == WRITE) || (write_state == HUNT && in_first));
wire write   = offered && !full;
wire overrun = offered && full;

wire [5:0] wr_ptr_next = wr_ptr + {5'd0, write};

// An overrun stops writing and asks the read side to empty the FIFO. The
// request drops once the read side has answered and the FIFO is empty, and
// writing resumes with a header only after the answer has dropped too, so
// that a late flush never takes a new word.
always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
        write_state   <= HUNT;
        flush_request <= 1'b0;
    end else begin
        case (write_state)
            WRITE, HUNT: begin
                if (overrun) begin
                    write_state   <= FLUSH;
                    flush_request <= 1'b1;
                end else if (write) begin
                    write_state <= WRITE;
                end
            end
            FLUSH: begin
                if (flush_ack_seen && empty_seen) begin
                    write_state   <= SETTLE;
                    flush_request <= 1'b0;
                end
            end
            default: begin
                if (!flush_ack_seen) begin
                    write_state <= HUNT;
                end
            end
        endcase
    end
end

always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
        wr_ptr  <= 6'd0;
        wr_gray <= 6'd0;
    end else begin
        wr_ptr  <= wr_ptr_next;
        wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
end

// ----------------------------------------------------------------------------
// Entries
// ----------------------------------------------------------------------------
wire [64:0] entry_q [0:31];

genvar entry;
generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
        reg  [64:0] word;
        wire        word_clk;

        dmp_icg u_icg (
            .clk     (rx_clk),
            .en      (write && (wr_ptr[4:0] == entry)),
            .test_en (scan_en),
            .gclk    (word_clk)
        );

        always @(posedge word_clk) begin
            word <= {in_first, in_data};
        end

        assign entry_q[entry] = word;
    end
endgenerate

// ----------------------------------------------------------------------------
// Read side
// ----------------------------------------------------------------------------
reg  [5:0] wr_seen;
reg  [5:0] claim_ptr;
reg        flush_seen_q;
reg        read_reset_q;

always @(posedge core_clk) begin
    if (!read_rst_n) begin
        wr_seen <= 6'd0;
    end else begin
        wr_seen <= gray_to_binary(wr_gray_seen);
    end
end

// While the write side asks for a flush its pointer stands still, so the
// read side empties by taking that pointer until the request drops.
wire [5:0] rd_step = rd_ptr + {5'd0, pop};
wire [5:0] rd_next = flush_seen ? wr_seen : rd_step;

// A discard pops words that no command claimed, and the claim pointer
// moves along with it
wire unclaimed = pop && (claim_ptr == rd_ptr);

wire [5:0] claim_step = claim_ptr + {2'd0, claim_add} + {5'd0, unclaimed};
wire [5:0] claim_next = claim_release ? rd_next : claim_step;

always @(posedge core_clk) begin
    if (!read_rst_n) begin
        rd_ptr    <= 6'd0;
        rd_gray   <= 6'd0;
        claim_ptr <= 6'd0;
        flush_ack <= 1'b0;
    end else begin
        rd_ptr    <= rd_next;
        rd_gray   <= rd_next ^ (rd_next >> 1);
        claim_ptr <= claim_next;
        flush_ack <= flush_seen;
    end
end

// Head word at the read pointer after this cycle's pop
wire [64:0] head_entry = entry_q[rd_next[4:0]];

always @(posedge core_clk) begin
    head_word  <= head_entry[63:0];
    head_first <= head_entry[64];
end

always @(posedge core_clk) begin
    if (!read_rst_n) begin
        head_valid <= 1'b0;
    end else begin
        head_valid <= (rd_next != wr_seen);
    end
end

// ----------------------------------------------------------------------------
// Head report
// ----------------------------------------------------------------------------
// A broken command can leave the claim pointer ahead of the written words,
// so a difference above 32 counts as nothing held.
wire [5:0] held_count   = wr_seen - claim_ptr;
wire       held_any     = (held_count != 6'd0) && (held_count <= 6'd32);
wire       held_group   = (held_count >= 6'd8) && (held_count <= 6'd32);
wire       claim_first  = entry_q[claim_ptr[4:0]][64];
wire [4:0] claim_slot   = entry_q[claim_ptr[4:0]][4:0];
wire [3:0] claim_symbol = entry_q[claim_ptr[4:0]][11:8];
wire       at_header    = held_any && claim_first;

always @(posedge core_clk) begin
    if (!read_rst_n) begin
        report_ready  <= 1'b0;
        report_head   <= 1'b0;
        report_slot   <= 5'd0;
        report_symbol <= 4'd0;
    end else begin
        report_ready  <= at_header || held_group;
        report_head   <= at_header;
        report_slot   <= at_header ? claim_slot : 5'd0;
        report_symbol <= at_header ? claim_symbol : 4'd0;
    end
end

// ----------------------------------------------------------------------------
// Loss events
// ----------------------------------------------------------------------------
always @(posedge core_clk) begin
    if (!core_rst_n) begin
        flush_seen_q <= 1'b0;
        read_reset_q <= 1'b0;
    end else begin
        flush_seen_q <= flush_seen && rx_copy_rst_n;
        read_reset_q <= !rx_copy_rst_n;
    end
end

assign busy           = flush_seen || !rx_copy_rst_n;
assign overflow_event = core_rst_n && flush_seen && rx_copy_rst_n && !flush_seen_q;
assign rx_reset_event = core_rst_n && !rx_copy_rst_n && !read_reset_q;

endmodule
