// ============================================================================
// dmp_psum.v
// Sum of the four partitions' results
// ============================================================================

module dmp_psum #(
    parameter TAG_W = 64
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input      [79:0]      ps_data0,
    input      [79:0]      ps_data1,
    input      [79:0]      ps_data2,
    input      [79:0]      ps_data3,
    input                  ps_valid0,
    input                  ps_valid1,
    input                  ps_valid2,
    input                  ps_valid3,
    input                  ps_kind0,
    input                  ps_kind1,
    input                  ps_kind2,
    input                  ps_kind3,
    input                  ps_lost0,
    input                  ps_lost1,
    input                  ps_lost2,
    input                  ps_lost3,
    input      [TAG_W-1:0] in_tag,

    output reg             sum_valid,
    output reg             sum_kind,
    output reg             sum_lost,
    output reg             sum_mismatch,
    output reg [87:0]      sum_data,
    output reg [TAG_W-1:0] sum_tag
);

// ----------------------------------------------------------------------------
// Boundary registers
// ----------------------------------------------------------------------------
wire [3:0]  in_valid = {ps_valid3, ps_valid2, ps_valid1, ps_valid0};
wire [3:0]  in_kind  = {ps_kind3, ps_kind2, ps_kind1, ps_kind0};
wire [3:0]  in_lost  = {ps_lost3, ps_lost2, ps_lost1, ps_lost0};
wire [319:0] in_data = {ps_data3, ps_data2, ps_data1, ps_data0};

reg [3:0]       valid_1;
reg [3:0]       kind_1;
reg [3:0]       lost_1;
reg [TAG_W-1:0] tag_1;

always @(posedge clk) begin
    if (!rst_n) begin
        valid_1 <= 4'd0;
        kind_1  <= 4'd0;
        lost_1  <= 4'd0;
    end else begin
        valid_1 <= in_valid;
        kind_1  <= in_kind;
        lost_1  <= in_lost;
    end
end

// Each partition's word loads only with its own ps_valid
genvar part;
generate
    for (part = 0; part < 4; part = part + 1) begin : g_part
        wire part_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (in_valid[part]),
            .test_en (scan_en),
            .gclk    (part_clk)
        );

        reg [79:0] word;

        always @(posedge part_clk) begin
            word <= in_data[80*part +: 80];
        end
    end
endgenerate

wire tag_1_clk;

dmp_icg u_icg_tag_1 (
    .clk     (clk),
    .en      (|in_valid),
    .test_en (scan_en),
    .gclk    (tag_1_clk)
);

always @(posedge tag_1_clk) begin
    tag_1 <= in_tag;
end

// ----------------------------------------------------------------------------
// Pair sums
// ----------------------------------------------------------------------------
// Partitions 0 and 1 are summed apart from 2 and 3, so each half of the
// boundary has its own stage before the buses meet in the middle.
wire any_1      = |valid_1;
wire all_1      = &valid_1;
wire kind_split = |kind_1 & ~&kind_1;

reg             valid_2;
reg             kind_2;
reg             lost_2;
reg             mismatch_2;
reg [83:0]      west_2;
reg [83:0]      east_2;
reg [TAG_W-1:0] tag_2;

always @(posedge clk) begin
    if (!rst_n) begin
        valid_2    <= 1'b0;
        kind_2     <= 1'b0;
        lost_2     <= 1'b0;
        mismatch_2 <= 1'b0;
    end else begin
        valid_2    <= any_1;
        kind_2     <= kind_1[0];
        lost_2     <= |lost_1;
        mismatch_2 <= (any_1 & ~all_1) | (all_1 & kind_split);
    end
end

wire stage_2_clk;

dmp_icg u_icg_stage_2 (
    .clk     (clk),
    .en      (any_1),
    .test_en (scan_en),
    .gclk    (stage_2_clk)
);

wire [83:0] west_sum;
wire [83:0] east_sum;

genvar field;
generate
    for (field = 0; field < 4; field = field + 1) begin : g_pair
        wire signed [19:0] term_0 = g_part[0].word[20*field +: 20];
        wire signed [19:0] term_1 = g_part[1].word[20*field +: 20];
        wire signed [19:0] term_2 = g_part[2].word[20*field +: 20];
        wire signed [19:0] term_3 = g_part[3].word[20*field +: 20];

        assign west_sum[21*field +: 21] = term_0 + term_1;
        assign east_sum[21*field +: 21] = term_2 + term_3;
    end
endgenerate

always @(posedge stage_2_clk) begin
    west_2 <= west_sum;
    east_2 <= east_sum;
    tag_2  <= tag_1;
end

// ----------------------------------------------------------------------------
// Final sum
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!rst_n) begin
        sum_valid    <= 1'b0;
        sum_kind     <= 1'b0;
        sum_lost     <= 1'b0;
        sum_mismatch <= 1'b0;
    end else begin
        sum_valid    <= valid_2;
        sum_kind     <= kind_2;
        sum_lost     <= lost_2;
        sum_mismatch <= mismatch_2;
    end
end

wire stage_3_clk;

dmp_icg u_icg_stage_3 (
    .clk     (clk),
    .en      (valid_2),
    .test_en (scan_en),
    .gclk    (stage_3_clk)
);

wire [87:0] total;

generate
    for (field = 0; field < 4; field = field + 1) begin : g_total
        wire signed [20:0] west = west_2[21*field +: 21];
        wire signed [20:0] east = east_2[21*field +: 21];

        assign total[22*field +: 22] = west + east;
    end
endgenerate

always @(posedge stage_3_clk) begin
    sum_data <= total;
    sum_tag  <= tag_2;
end

endmodule
