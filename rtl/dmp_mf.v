// ============================================================================
// dmp_mf.v
// Two-layer matched filter lanes
// ============================================================================

module dmp_mf #(
    parameter MF_LANES = 2
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              in_valid,
    output             in_ready,
    input      [63:0]  in_word,
    input      [2:0]   in_antenna,
    input              in_buf,
    input              in_lost,

    input      [383:0] est0,
    input      [383:0] est1,

    output reg         out_valid,
    output reg [79:0]  out_z,
    output reg         out_lost
);

localparam [2:0] LANES         = MF_LANES[2:0];
localparam       PRODUCT_WIDTH = 29;
localparam       TAG_WIDTH     = 4;

// Eight real parts reach 2**30 when every operand sits at its negative
// limit, and only then does z saturate. Eight imaginary parts stay within
// 2**30 - 16384 in magnitude, so they take one bit less and never saturate.
localparam REAL_WIDTH = 32;
localparam IMAG_WIDTH = 31;

localparam [REAL_WIDTH-1:0] REAL_ROUNDING = 1 << 10;
localparam [IMAG_WIDTH-1:0] IMAG_ROUNDING = 1 << 10;

// Entry fields
localparam ESTIMATE_LSB = 64;
localparam FIRST_BIT    = 112;
localparam LAST_BIT     = 113;
localparam LOST_BIT     = 114;
localparam ENTRY_WIDTH  = 115;

wire issue;
wire advance;

// ----------------------------------------------------------------------------
// Word entry
// ----------------------------------------------------------------------------
// The antenna's two estimates are copied in the cycle that the word is
// accepted, so the buffers may change as soon as a bundle's last word is in.
wire [383:0] est_bank    = in_buf ? est1 : est0;
wire [47:0]  est_antenna = est_bank[48*in_antenna +: 48];

wire in_first = (in_antenna == 3'd0);
wire in_last  = (in_antenna == 3'd7);

wire [ENTRY_WIDTH-1:0] in_entry = {in_lost, in_last, in_first, est_antenna, in_word};

// ----------------------------------------------------------------------------
// Word queue
// ----------------------------------------------------------------------------
reg                    front_valid;
reg  [ENTRY_WIDTH-1:0] front_entry;
wire                   back_valid;
wire [ENTRY_WIDTH-1:0] back_entry;

wire accept     = in_valid & in_ready;
wire front_free = ~front_valid | advance;
wire front_load = front_free & (back_valid | accept);

always @(posedge clk) begin
    if (!rst_n) begin
        front_valid <= 1'b0;
    end else if (front_free) begin
        front_valid <= back_valid | accept;
    end
end

wire front_clk;

dmp_icg u_icg_front (
    .clk     (clk),
    .en      (front_load),
    .test_en (scan_en),
    .gclk    (front_clk)
);

always @(posedge front_clk) begin
    front_entry <= back_valid ? back_entry : in_entry;
end

// Three lanes take products from two words in most cycles, and a second
// entry holds the next word for them.
generate
    if (MF_LANES == 3) begin : g_back
        reg                   held;
        reg [ENTRY_WIDTH-1:0] held_entry;

        wire back_load = accept & (held | ~front_free);

        always @(posedge clk) begin
            if (!rst_n) begin
                held <= 1'b0;
            end else if (back_load) begin
                held <= 1'b1;
            end else if (advance) begin
                held <= 1'b0;
            end
        end

        wire back_clk;

        dmp_icg u_icg_back (
            .clk     (clk),
            .en      (back_load),
            .test_en (scan_en),
            .gclk    (back_clk)
        );

        always @(posedge back_clk) begin
            held_entry <= in_entry;
        end

        assign in_ready   = ~held | advance;
        assign back_valid = held;
        assign back_entry = held_entry;
    end else begin : g_front_only
        assign in_ready   = front_free;
        assign back_valid = 1'b0;
        assign back_entry = {ENTRY_WIDTH{1'b0}};
    end
endgenerate

// ----------------------------------------------------------------------------
// Issue
// ----------------------------------------------------------------------------
// Lane 0 takes product 4*antenna + 2*element + offset of the front word
wire [1:0] offset;

wire       front_first = front_entry[FIRST_BIT];
wire       front_last  = front_entry[LAST_BIT];
wire [2:0] span        = {1'b0, offset} + LANES;
wire       wraps       = span[2];
wire       straddles   = span[2] & (span[1] | span[0]);

assign issue   = front_valid & (~straddles | front_last | back_valid);
assign advance = issue & wraps;

wire [1:0] offset_next = (advance & front_last) ? 2'd0 : span[1:0];

generate
    if (MF_LANES == 2) begin : g_half_offset
        reg step;

        always @(posedge clk) begin
            if (!rst_n) begin
                step <= 1'b0;
            end else if (issue) begin
                step <= offset_next[1];
            end
        end

        assign offset = {step, 1'b0};
    end else begin : g_full_offset
        reg [1:0] step;

        always @(posedge clk) begin
            if (!rst_n) begin
                step <= 2'd0;
            end else if (issue) begin
                step <= offset_next;
            end
        end

        assign offset = step;
    end
endgenerate

// ----------------------------------------------------------------------------
// Lanes
// ----------------------------------------------------------------------------
wire [MF_LANES-1:0]               product_valid;
wire [MF_LANES*TAG_WIDTH-1:0]     product_tag;
wire [MF_LANES*PRODUCT_WIDTH-1:0] product_real;
wire [MF_LANES*PRODUCT_WIDTH-1:0] product_imag;

genvar lane;
generate
    for (lane = 0; lane < MF_LANES; lane = lane + 1) begin : g_lane
        wire [2:0] position  = {1'b0, offset} + lane;
        wire       from_back = position[2];
        wire       element   = position[1];
        wire       layer     = position[0];

        wire [ENTRY_WIDTH-1:0] source = from_back ? back_entry : front_entry;

        wire        valid    = issue & ~(from_back & front_last);
        wire [31:0] sample   = element ? source[63:32] : source[31:0];
        wire [23:0] estimate = layer ? source[ESTIMATE_LSB+24 +: 24] : source[ESTIMATE_LSB +: 24];

        wire [TAG_WIDTH-1:0] tag = {source[LOST_BIT], source[FIRST_BIT], position[1:0]};

        dmp_mf_lane #(
            .TAG_WIDTH (TAG_WIDTH)
        ) u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .in_valid      (valid),
            .in_tag        (tag),
            .in_sample     (sample),
            .in_estimate   (estimate),
            .out_valid     (product_valid[lane]),
            .out_tag       (product_tag[TAG_WIDTH*lane +: TAG_WIDTH]),
            .out_real      (product_real[PRODUCT_WIDTH*lane +: PRODUCT_WIDTH]),
            .out_imag      (product_imag[PRODUCT_WIDTH*lane +: PRODUCT_WIDTH])
        );
    end
endgenerate

// Group start and end, in step with the lanes
wire issue_start = issue & front_first & (offset == 2'd0);
wire issue_last  = advance & front_last;

reg start_operand;
reg last_operand;
reg start_tree;
reg last_tree;
reg start_product;
reg last_product;

always @(posedge clk) begin
    if (!rst_n) begin
        start_operand <= 1'b0;
        last_operand  <= 1'b0;
        start_tree    <= 1'b0;
        last_tree     <= 1'b0;
        start_product <= 1'b0;
        last_product  <= 1'b0;
    end else begin
        start_operand <= issue_start;
        last_operand  <= issue_last;
        start_tree    <= start_operand;
        last_tree     <= last_operand;
        start_product <= start_tree;
        last_product  <= last_tree;
    end
end

// ----------------------------------------------------------------------------
// Antenna accumulate
// ----------------------------------------------------------------------------
// One pair per element and layer, index 2*element + layer
wire [4*40-1:0] z_all;

genvar index;
generate
    for (index = 0; index < 4; index = index + 1) begin : g_sum
        wire [MF_LANES-1:0]                hit;
        wire [MF_LANES-1:0]                hit_first;
        wire [(MF_LANES+1)*REAL_WIDTH-1:0] real_terms;
        wire [(MF_LANES+1)*IMAG_WIDTH-1:0] imag_terms;

        assign real_terms[REAL_WIDTH-1:0] = {REAL_WIDTH{1'b0}};
        assign imag_terms[IMAG_WIDTH-1:0] = {IMAG_WIDTH{1'b0}};

        for (lane = 0; lane < MF_LANES; lane = lane + 1) begin : g_pick
            wire [2:0]               tag       = product_tag[TAG_WIDTH*lane +: 3];
            wire [PRODUCT_WIDTH-1:0] real_part = product_real[PRODUCT_WIDTH*lane +: PRODUCT_WIDTH];
            wire [PRODUCT_WIDTH-1:0] imag_part = product_imag[PRODUCT_WIDTH*lane +: PRODUCT_WIDTH];

            wire [REAL_WIDTH-1:0] real_wide = {{(REAL_WIDTH-PRODUCT_WIDTH){real_part[PRODUCT_WIDTH-1]}}, real_part};
            wire [IMAG_WIDTH-1:0] imag_wide = {{(IMAG_WIDTH-PRODUCT_WIDTH){imag_part[PRODUCT_WIDTH-1]}}, imag_part};

            assign hit[lane]       = product_valid[lane] & (tag[1:0] == index);
            assign hit_first[lane] = hit[lane] & tag[2];

            assign real_terms[REAL_WIDTH*(lane+1) +: REAL_WIDTH] = real_terms[REAL_WIDTH*lane +: REAL_WIDTH] | ({REAL_WIDTH{hit[lane]}} & real_wide);
            assign imag_terms[IMAG_WIDTH*(lane+1) +: IMAG_WIDTH] = imag_terms[IMAG_WIDTH*lane +: IMAG_WIDTH] | ({IMAG_WIDTH{hit[lane]}} & imag_wide);
        end

        wire enable  = |hit;
        wire restart = |hit_first;

        reg [REAL_WIDTH-1:0] real_total;
        reg [IMAG_WIDTH-1:0] imag_total;

        wire [REAL_WIDTH-1:0] real_base = restart ? REAL_ROUNDING : real_total;
        wire [IMAG_WIDTH-1:0] imag_base = restart ? IMAG_ROUNDING : imag_total;
        wire [REAL_WIDTH-1:0] real_next = real_base + real_terms[REAL_WIDTH*MF_LANES +: REAL_WIDTH];
        wire [IMAG_WIDTH-1:0] imag_next = imag_base + imag_terms[IMAG_WIDTH*MF_LANES +: IMAG_WIDTH];

        wire sum_clk;

        dmp_icg u_icg_sum (
            .clk     (clk),
            .en      (enable),
            .test_en (scan_en),
            .gclk    (sum_clk)
        );

        always @(posedge sum_clk) begin
            real_total <= real_next;
            imag_total <= imag_next;
        end

        // Rounding and saturation
        wire [31:11] real_view = enable ? real_next[31:11] : real_total[31:11];
        wire [30:11] imag_view = enable ? imag_next[30:11] : imag_total[30:11];

        wire        real_over = real_view[30] & ~real_view[31];
        wire [19:0] real_z    = real_over ? 20'h7ffff : real_view[30:11];
        wire [19:0] imag_z    = imag_view;

        assign z_all[40*index +: 40] = {imag_z, real_z};
    end
endgenerate

// ----------------------------------------------------------------------------
// Output
// ----------------------------------------------------------------------------
// Element 0 leaves while the group's last product is in the final adder and
// element 1 one cycle later, each from the value being written, so the next
// group may start its accumulators right behind.
wire capture = last_tree | last_product;

wire [MF_LANES-1:0] lane_lost;

generate
    for (lane = 0; lane < MF_LANES; lane = lane + 1) begin : g_lost
        assign lane_lost[lane] = product_valid[lane] & product_tag[TAG_WIDTH*lane+3];
    end
endgenerate

reg  group_lost;
wire lost_next = (group_lost & ~start_product) | (|lane_lost);

always @(posedge clk) begin
    if (!rst_n) begin
        group_lost <= 1'b0;
    end else begin
        group_lost <= lost_next;
    end
end

wire out_clk;

dmp_icg u_icg_out (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (out_clk)
);

always @(posedge out_clk) begin
    out_z <= last_product ? z_all[159:80] : z_all[79:0];
end

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_lost  <= 1'b0;
    end else begin
        out_valid <= capture;
        if (capture) begin
            out_lost <= lost_next;
        end
    end
end

endmodule
