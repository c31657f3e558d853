// ============================================================================
// dmp_mf_lane.v
// One matched-filter lane and its product pipeline
// ============================================================================

module dmp_mf_lane #(
    parameter TAG_WIDTH = 4
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,

    input                      in_valid,
    input      [TAG_WIDTH-1:0] in_tag,
    input      [31:0]          in_sample,
    input      [23:0]          in_estimate,

    output reg                 out_valid,
    output reg [TAG_WIDTH-1:0] out_tag,
    output reg [28:0]          out_real,
    output reg [28:0]          out_imag
);

// ----------------------------------------------------------------------------
// Operands
// ----------------------------------------------------------------------------
wire [5:0] h_i_neg;
wire [5:0] h_i_one;
wire [5:0] h_i_two;
wire [5:0] h_q_neg;
wire [5:0] h_q_one;
wire [5:0] h_q_two;

dmp_booth_enc u_enc_i (
    .multiplier (in_estimate[11:0]),
    .neg        (h_i_neg),
    .one        (h_i_one),
    .two        (h_i_two)
);

dmp_booth_enc u_enc_q (
    .multiplier (in_estimate[23:12]),
    .neg        (h_q_neg),
    .one        (h_q_one),
    .two        (h_q_two)
);

wire operand_clk;

dmp_icg u_icg_operand (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
);

reg                 operand_valid;
reg [TAG_WIDTH-1:0] operand_tag;
reg [31:0]          operand_sample;
reg [17:0]          operand_h_i;
reg [17:0]          operand_h_q;

always @(posedge clk) begin
    if (!rst_n) begin
        operand_valid <= 1'b0;
    end else begin
        operand_valid <= in_valid;
    end
end

always @(posedge operand_clk) begin
    operand_tag    <= in_tag;
    operand_sample <= in_sample;
    operand_h_i    <= {h_i_two, h_i_one, h_i_neg};
    operand_h_q    <= {h_q_two, h_q_one, h_q_neg};
end

// ----------------------------------------------------------------------------
// Partial products and trees
// ----------------------------------------------------------------------------
wire [28:0] real_sum;
wire [28:0] real_carry;
wire [28:0] imag_sum;
wire [28:0] imag_carry;

dmp_cmul u_cmul (
    .y_i        (operand_sample[15:0]),
    .y_q        (operand_sample[31:16]),
    .h_i_digits (operand_h_i),
    .h_q_digits (operand_h_q),
    .real_sum   (real_sum),
    .real_carry (real_carry),
    .imag_sum   (imag_sum),
    .imag_carry (imag_carry)
);

wire tree_clk;

dmp_icg u_icg_tree (
    .clk     (clk),
    .en      (operand_valid),
    .test_en (scan_en),
    .gclk    (tree_clk)
);

reg                 tree_valid;
reg [TAG_WIDTH-1:0] tree_tag;
reg [28:0]          tree_real_sum;
reg [28:0]          tree_real_carry;
reg [28:0]          tree_imag_sum;
reg [28:0]          tree_imag_carry;

always @(posedge clk) begin
    if (!rst_n) begin
        tree_valid <= 1'b0;
    end else begin
        tree_valid <= operand_valid;
    end
end

always @(posedge tree_clk) begin
    tree_tag        <= operand_tag;
    tree_real_sum   <= real_sum;
    tree_real_carry <= real_carry;
    tree_imag_sum   <= imag_sum;
    tree_imag_carry <= imag_carry;
end

// ----------------------------------------------------------------------------
// Final adders
// ----------------------------------------------------------------------------
wire [28:0] real_product = tree_real_sum + tree_real_carry;
wire [28:0] imag_product = tree_imag_sum + tree_imag_carry;

wire product_clk;

dmp_icg u_icg_product (
    .clk     (clk),
    .en      (tree_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
    end else begin
        out_valid <= tree_valid;
    end
end

always @(posedge product_clk) begin
    out_tag  <= tree_tag;
    out_real <= real_product;
    out_imag <= imag_product;
end

endmodule
