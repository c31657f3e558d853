// ============================================================================
// dmp_pktz.v
// Per-user LLR packets onto the egress FIFO
// ============================================================================

module dmp_pktz (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [31:0] in_llr0,
    input  wire [31:0] in_llr1,
    input  wire [53:0] in_tag,

    input  wire [8:0]  pkt_prb,

    input  wire        wr_open,
    input  wire        fh_reset_seen,
    output reg         wr_valid,
    output reg  [73:0] wr_data
);

// ----------------------------------------------------------------------------
// Tag fields
// ----------------------------------------------------------------------------
wire [1:0] tag_modulation = in_tag[1:0];
wire       tag_two_layers = in_tag[2];
wire       tag_dmrs_done  = in_tag[3];
wire       tag_lost       = in_tag[4];
wire       tag_marker     = in_tag[5];
wire [3:0] tag_re         = in_tag[9:6];
wire [8:0] tag_prb        = in_tag[18:10];
wire [8:0] tag_num_prb    = in_tag[27:19];
wire [8:0] tag_first_prb  = in_tag[36:28];
wire [3:0] tag_symbol     = in_tag[40:37];
wire [4:0] tag_slot       = in_tag[45:41];
wire [7:0] tag_ue_id      = in_tag[53:46];

// ----------------------------------------------------------------------------
// Stage A: RE word and packet arithmetic
// ----------------------------------------------------------------------------
// Layer 1 follows layer 0 at 4 x Qm bits. Unused LLR bits arrive as 0 and
// the word is zero above its length.
reg [63:0] layer_1_shifted;

always @(*) begin
    case (tag_modulation)
        2'd0:    layer_1_shifted = {24'd0, in_llr1, 8'd0};
        2'd1:    layer_1_shifted = {16'd0, in_llr1, 16'd0};
        2'd2:    layer_1_shifted = {8'd0, in_llr1, 24'd0};
        default: layer_1_shifted = {in_llr1, 32'd0};
    endcase
end

wire [63:0] re_word  = {32'd0, in_llr0} | (tag_two_layers ? layer_1_shifted : 64'd0);
wire [3:0]  qm_bytes = {1'b0, tag_modulation, 1'b0} + 4'd2;
wire [3:0]  re_bytes = tag_two_layers ? qm_bytes : {1'b0, qm_bytes[3:1]};

wire [9:0] alloc_end   = {1'b0, tag_first_prb} + {1'b0, tag_num_prb};
wire [9:0] prbs_to_end = alloc_end - {1'b0, tag_prb};
wire [9:0] packet_max  = (pkt_prb == 9'd0) ? 10'd1 : {1'b0, pkt_prb};

reg        a_valid;
reg        a_marker;
reg [63:0] a_word;
reg [3:0]  a_bytes;
reg        a_flag;
reg        a_re_first;
reg        a_re_last;
reg        a_alloc_first;
reg        a_alloc_last;
reg [8:0]  a_prb;
reg [8:0]  a_packet_prbs;
reg [1:0]  a_modulation;
reg        a_two_layers;
reg [3:0]  a_symbol;
reg [4:0]  a_slot;
reg [7:0]  a_ue_id;

always @(posedge clk) begin
    if (!rst_n) begin
        a_valid <= 1'b0;
    end else begin
        a_valid <= in_valid;
    end
end

wire stage_a_clk;

dmp_icg u_icg_stage_a (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (stage_a_clk)
);

always @(posedge stage_a_clk) begin
    a_marker      <= tag_marker;
    a_word        <= re_word;
    a_bytes       <= re_bytes;
    a_flag        <= tag_lost | ~tag_dmrs_done;
    a_re_first    <= tag_re == 4'd0;
    a_re_last     <= tag_re == 4'd11;
    a_alloc_first <= tag_prb == tag_first_prb;
    a_alloc_last  <= prbs_to_end == 10'd1;
    a_prb         <= tag_prb;
    a_packet_prbs <= (prbs_to_end < packet_max) ? prbs_to_end[8:0] : packet_max[8:0];
    a_modulation  <= tag_modulation;
    a_two_layers  <= tag_two_layers;
    a_symbol      <= tag_symbol;
    a_slot        <= tag_slot;
    a_ue_id       <= tag_ue_id;
end

// ----------------------------------------------------------------------------
// Stage B: packet state
// ----------------------------------------------------------------------------
reg        open;
reg        alloc_more;
reg [8:0]  prbs_left;
reg [7:0]  packet_number;
reg        flag;
reg        drop_valid;
reg [4:0]  drop_slot;
reg [3:0]  drop_symbol;
reg [4:0]  last_slot;
reg [3:0]  last_symbol;

reg [127:0] stock;
reg [4:0]   stock_bytes;
reg         end_pending;
reg         end_flag;
reg         close_pending;

wire a_re        = a_valid & ~a_marker;
wire a_dropped   = drop_valid & (a_slot == drop_slot) & (a_symbol == drop_symbol);
wire a_start     = a_re & ~a_dropped & a_re_first & ((a_alloc_first & ~open) | alloc_more);
wire a_take      = a_re & ~a_dropped & (a_start | open);
wire a_end       = a_take & a_re_last & (prbs_left == 9'd1);
wire a_close     = a_valid & a_marker & open;

wire [7:0] number_next = a_alloc_first ? 8'd0 : packet_number + 8'd1;

wire [63:0] header = {8'hA5,
                      8'd0,
                      number_next,
                      1'b0,
                      a_flag,
                      a_two_layers,
                      a_modulation,
                      a_packet_prbs,
                      a_prb,
                      a_symbol,
                      a_slot,
                      a_ue_id};

// ----------------------------------------------------------------------------
// Beat output
// ----------------------------------------------------------------------------
// One beat leaves per cycle. Full beats go first, then the tail of an
// ended packet or the closing beat of a cut one.
wire emit_full  = stock_bytes >= 5'd8;
wire emit_tail  = ~emit_full & end_pending & (stock_bytes != 5'd0);
wire emit_close = ~emit_full & close_pending;
wire emit_last  = (emit_full & end_pending & (stock_bytes == 5'd8)) | emit_tail;

reg [7:0] tail_keep;

always @(*) begin
    case (stock_bytes[2:0])
        3'd1:    tail_keep = 8'h01;
        3'd2:    tail_keep = 8'h03;
        3'd3:    tail_keep = 8'h07;
        3'd4:    tail_keep = 8'h0F;
        3'd5:    tail_keep = 8'h1F;
        3'd6:    tail_keep = 8'h3F;
        3'd7:    tail_keep = 8'h7F;
        default: tail_keep = 8'hFF;
    endcase
end

wire [127:0] stock_after = emit_full ? {64'd0, stock[127:64]} : ((emit_tail | emit_close) ? 128'd0 : stock);
wire [4:0]   bytes_after = emit_full ? stock_bytes - 5'd8 : ((emit_tail | emit_close) ? 5'd0 : stock_bytes);

// A new packet starts on an empty stock, because its first RE comes at
// least one data-group spacing after the last RE of the one before.
wire [127:0] word_placed = a_start ? {a_word, header} : ({64'd0, a_word} << {bytes_after[3:0], 3'b000});
wire [4:0]   bytes_added = a_start ? {1'b0, a_bytes} + 5'd8 : {1'b0, a_bytes};

always @(posedge clk) begin
    if (!rst_n) begin
        wr_valid <= 1'b0;
    end else begin
        wr_valid <= (emit_full | emit_tail | emit_close) & wr_open & ~fh_reset_seen;
    end
end

`ifdef DMP_LP
wire beat_clk;

dmp_icg u_icg_beat (
    .clk     (clk),
    .en      (emit_full | emit_tail | emit_close),
    .test_en (scan_en),
    .gclk    (beat_clk)
);

always @(posedge beat_clk) begin
`else
always @(posedge clk) begin
`endif
    if (emit_close) begin
        wr_data <= {1'b1, 1'b1, 8'h00, 64'd0};
    end else if (emit_full & ~emit_last) begin
        wr_data <= {1'b0, 1'b0, 8'hFF, stock[63:0]};
    end else if (emit_last) begin
        wr_data <= {end_flag, 1'b1, emit_full ? 8'hFF : tail_keep, stock[63:0]};
    end
end

// ----------------------------------------------------------------------------
// Packet and stock update
// ----------------------------------------------------------------------------
`ifdef DMP_LP
// The gate opens in reset, because the reset of these registers is synchronous.
wire stock_load = ~rst_n | fh_reset_seen | a_valid | emit_full | emit_tail | emit_close;
wire stock_clk;

dmp_icg u_icg_stock (
    .clk     (clk),
    .en      (stock_load),
    .test_en (scan_en),
    .gclk    (stock_clk)
);

always @(posedge stock_clk) begin
`else
always @(posedge clk) begin
`endif
    if (!rst_n) begin
        open          <= 1'b0;
        alloc_more    <= 1'b0;
        prbs_left     <= 9'd0;
        packet_number <= 8'd0;
        flag          <= 1'b0;
        drop_valid    <= 1'b0;
        drop_slot     <= 5'd0;
        drop_symbol   <= 4'd0;
        last_slot     <= 5'd0;
        last_symbol   <= 4'd0;
        stock         <= 128'd0;
        stock_bytes   <= 5'd0;
        end_pending   <= 1'b0;
        end_flag      <= 1'b0;
        close_pending <= 1'b0;
    end else if (fh_reset_seen) begin
        // The FIFO is cleared behind this reset. The open packet is abandoned
        // without a closing beat and its symbol is dropped.
        open          <= 1'b0;
        alloc_more    <= 1'b0;
        stock         <= 128'd0;
        stock_bytes   <= 5'd0;
        end_pending   <= 1'b0;
        close_pending <= 1'b0;
        drop_valid    <= 1'b1;
        drop_slot     <= a_valid ? a_slot : last_slot;
        drop_symbol   <= a_valid ? a_symbol : last_symbol;
    end else begin
        if (a_valid) begin
            last_slot   <= a_slot;
            last_symbol <= a_symbol;
        end

        // Drop
        if (a_valid & a_marker) begin
            drop_valid  <= 1'b1;
            drop_slot   <= a_slot;
            drop_symbol <= a_symbol;
        end else if (a_re & drop_valid & ~a_dropped) begin
            drop_valid <= 1'b0;
        end

        // Packet framing
        if (emit_last) begin
            end_pending <= 1'b0;
        end

        if (emit_close) begin
            close_pending <= 1'b0;
        end

        if (a_close) begin
            open          <= 1'b0;
            alloc_more    <= 1'b0;
            close_pending <= 1'b1;
        end else if (a_take) begin
            if (a_start) begin
                packet_number <= number_next;
            end

            if (a_end) begin
                open        <= 1'b0;
                alloc_more  <= ~a_alloc_last;
                end_pending <= 1'b1;
                end_flag    <= (a_start ? 1'b0 : flag) | a_flag;
            end else begin
                open       <= 1'b1;
                alloc_more <= 1'b0;
                flag       <= (a_start ? 1'b0 : flag) | a_flag;
            end

            if (a_start) begin
                prbs_left <= a_packet_prbs;
            end else if (a_re_last) begin
                prbs_left <= prbs_left - 9'd1;
            end
        end else if (a_valid & a_marker) begin
            alloc_more <= 1'b0;
        end

        // Stock
        if (a_take) begin
            stock       <= stock_after | word_placed;
            stock_bytes <= bytes_after + bytes_added;
        end else begin
            stock       <= stock_after;
            stock_bytes <= bytes_after;
        end
    end
end

endmodule
