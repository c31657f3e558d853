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
// A pointer holds a lap bit over an index of 0 to 47. It crosses as the
// Gray code of lap * 48 + index + 16, so that the wrap from state 95 to
// state 0 (codes 111 and 16) also changes one bit.
reg  [6:0] wr_ptr;
reg  [6:0] wr_gray;
reg  [6:0] rd_ptr;
reg  [6:0] rd_gray;
wire [6:0] wr_gray_seen;
wire [6:0] rd_gray_seen;

genvar bit_index;
generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_pointer_sync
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

// Next pointer, index wrapping at 47
function [6:0] pointer_step;
    input [6:0] pointer;
    input       advance;
    begin
        if (advance && pointer[5:0] == 6'd47) begin
            pointer_step = {!pointer[6], 6'd0};
        end else begin
            pointer_step = pointer + {6'd0, advance};
        end
    end
endfunction

// In lap 1 the sum lap * 48 + index + 16 is {1, index} itself
function [6:0] pointer_to_gray;
    input [6:0] pointer;
    reg   [6:0] code;
    begin
        code            = pointer[6] ? pointer : pointer + 7'd16;
        pointer_to_gray = code ^ (code >> 1);
    end
endfunction

// Synchronized code back to a pointer
function [6:0] gray_to_pointer;
    input [6:0] gray;
    reg   [6:0] code;
    integer i;
    begin
        code[6] = gray[6];
        for (i = 5; i >= 0; i = i - 1) begin
            code[i] = code[i+1] ^ gray[i];
        end
        gray_to_pointer = code[6] ? code : code - 7'd16;
    end
endfunction

// Code of pointer zero, the Gray code of 16
localparam [6:0] GRAY_ZERO = 7'b0011000;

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
reg [6:0] rd_seen;

always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
        rd_seen <= 7'd0;
    end else begin
        rd_seen <= gray_to_pointer(rd_gray_seen);
    end
end

wire full       = (wr_ptr[6] != rd_seen[6]) && (wr_ptr[5:0] == rd_seen[5:0]);
wire empty_seen = (wr_ptr == rd_seen);

wire offered = in_valid && ((write_state == WRITE) || (write_state == HUNT && in_first));
wire write   = offered && !full;
wire overrun = offered && full;

wire [6:0] wr_ptr_next = pointer_step(wr_ptr, write);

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
        wr_ptr  <= 7'd0;
        wr_gray <= GRAY_ZERO;
    end else begin
        wr_ptr  <= wr_ptr_next;
        wr_gray <= pointer_to_gray(wr_ptr_next);
    end
end

// ----------------------------------------------------------------------------
// Entries
// ----------------------------------------------------------------------------
wire [64:0] entry_q [0:47];
wire [64:0] bank_word [0:2];

// Three banks of 16 entries. Only the bank that the write pointer is in
// sees the input word, so that the data pins of the other 32 entries stay
// still while a stream runs.
genvar bank;
generate
    for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
        assign bank_word[bank] = {in_first, in_data} & {65{wr_ptr[5:4] == bank}};
    end
endgenerate

genvar entry;
generate
    for (entry = 0; entry < 48; entry = entry + 1) begin : g_entry
        reg  [64:0] word;
        wire        word_clk;

        dmp_icg u_icg (
            .clk     (rx_clk),
            .en      (write && (wr_ptr[5:0] == entry)),
            .test_en (scan_en),
            .gclk    (word_clk)
        );

        always @(posedge word_clk) begin
            word <= bank_word[entry / 16];
        end

        assign entry_q[entry] = word;
    end
endgenerate

// ----------------------------------------------------------------------------
// Read side
// ----------------------------------------------------------------------------
reg  [6:0] wr_seen;
reg  [6:0] claim_ptr;
reg        flush_seen_q;
reg        read_reset_q;

always @(posedge core_clk) begin
    if (!read_rst_n) begin
        wr_seen <= 7'd0;
    end else begin
        wr_seen <= gray_to_pointer(wr_gray_seen);
    end
end

// While the write side asks for a flush its pointer stands still, so the
// read side empties by taking that pointer until the request drops.
wire [6:0] rd_step = pointer_step(rd_ptr, pop);
wire [6:0] rd_next = flush_seen ? wr_seen : rd_step;

// A discard pops words that no command claimed, and the claim pointer
// moves along with it
wire unclaimed = pop && (claim_ptr == rd_ptr);

wire [5:0] claim_sum  = claim_ptr[5:0] + {2'd0, claim_add} + {5'd0, unclaimed};
wire       claim_wrap = (claim_sum >= 6'd48);
wire [6:0] claim_step = claim_wrap ? {!claim_ptr[6], 2'd0, claim_sum[3:0]} : {claim_ptr[6], claim_sum};
wire [6:0] claim_next = claim_release ? rd_next : claim_step;

always @(posedge core_clk) begin
    if (!read_rst_n) begin
        rd_ptr    <= 7'd0;
        rd_gray   <= GRAY_ZERO;
        claim_ptr <= 7'd0;
        flush_ack <= 1'b0;
    end else begin
        rd_ptr    <= rd_next;
        rd_gray   <= pointer_to_gray(rd_next);
        claim_ptr <= claim_next;
        flush_ack <= flush_seen;
    end
end

// Head word at the read pointer after this cycle's pop. Indexes 48 to 63
// never occur, but a read there would be undefined for the equivalence
// proof, so the upper 16 entries are read apart here and at the claim.
wire [64:0] head_entry = rd_next[5] ? entry_q[{2'b10, rd_next[3:0]}] : entry_q[{1'b0, rd_next[4:0]}];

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
// Words held are the distance modulo 96 from the claim pointer to the
// write pointer. A broken command can leave the claim pointer ahead of the
// written words, so a distance above 48 counts as nothing held.
wire [6:0]  index_gap    = {1'b0, wr_seen[5:0]} - {1'b0, claim_ptr[5:0]};
wire [6:0]  lap_offset   = (wr_seen[6] != claim_ptr[6]) ? 7'd48 : (index_gap[6] ? 7'd96 : 7'd0);
wire [6:0]  held_count   = index_gap + lap_offset;
wire        held_any     = (held_count != 7'd0) && (held_count <= 7'd48);
wire        held_group   = (held_count >= 7'd8) && (held_count <= 7'd48);
wire [64:0] claim_entry  = claim_ptr[5] ? entry_q[{2'b10, claim_ptr[3:0]}] : entry_q[{1'b0, claim_ptr[4:0]}];
wire        claim_first  = claim_entry[64];
wire [4:0]  claim_slot   = claim_entry[4:0];
wire [3:0]  claim_symbol = claim_entry[11:8];
wire        at_header    = held_any && claim_first;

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
