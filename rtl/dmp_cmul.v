// ============================================================================
// dmp_cmul.v
// Complex 16x12 product in carry-save form
// ============================================================================

module dmp_cmul (
    input  [15:0] y_i,
    input  [15:0] y_q,
    input  [17:0] h_i_digits,
    input  [17:0] h_q_digits,
    output [28:0] real_sum,
    output [28:0] real_carry,
    output [28:0] imag_sum,
    output [28:0] imag_carry
);

// real = hI*yI + hQ*yQ, imag = hI*yQ - hQ*yI
localparam WIDTH = 29;

// Sign corrections of all twelve rows, -2 * sum(2**(16+2i)) for i = 0 to 5,
// modulo 2**29
localparam [WIDTH-1:0] CORRECTION = 29'h1556_0000;

// Digits {two, one, neg}
wire [5:0] hi_neg = h_i_digits[5:0];
wire [5:0] hi_one = h_i_digits[11:6];
wire [5:0] hi_two = h_i_digits[17:12];
wire [5:0] hq_neg = h_q_digits[5:0];
wire [5:0] hq_one = h_q_digits[11:6];
wire [5:0] hq_two = h_q_digits[17:12];

// ----------------------------------------------------------------------------
// Partial products
// ----------------------------------------------------------------------------
wire [101:0] real_i_rows;
wire [101:0] real_q_rows;
wire [101:0] imag_i_rows;
wire [101:0] imag_q_rows;

// The subtracted product takes every hQ digit with its sign flipped
wire [5:0] hq_neg_flipped = ~hq_neg;

dmp_booth_pp u_pp_real_i (
    .multiplicand (y_i),
    .neg          (hi_neg),
    .one          (hi_one),
    .two          (hi_two),
    .rows         (real_i_rows)
);

dmp_booth_pp u_pp_real_q (
    .multiplicand (y_q),
    .neg          (hq_neg),
    .one          (hq_one),
    .two          (hq_two),
    .rows         (real_q_rows)
);

dmp_booth_pp u_pp_imag_i (
    .multiplicand (y_q),
    .neg          (hi_neg),
    .one          (hi_one),
    .two          (hi_two),
    .rows         (imag_i_rows)
);

dmp_booth_pp u_pp_imag_q (
    .multiplicand (y_i),
    .neg          (hq_neg_flipped),
    .one          (hq_one),
    .two          (hq_two),
    .rows         (imag_q_rows)
);

// ----------------------------------------------------------------------------
// Row placement
// ----------------------------------------------------------------------------
// Rows 0-5 and 6-11 hold the two products, row i shifted by 2i. The neg bit
// of row i sits at 2i in row i+1, where that row is still empty. Row 12 holds
// the corrections and the first product's last neg bit, row 13 the second's.
wire [16*WIDTH-1:0] real_rows;
wire [16*WIDTH-1:0] imag_rows;

genvar row;
generate
    for (row = 0; row < 6; row = row + 1) begin : g_place
        wire [WIDTH-1:0] real_first  = {12'd0, real_i_rows[17*row +: 17]} << (2*row);
        wire [WIDTH-1:0] real_second = {12'd0, real_q_rows[17*row +: 17]} << (2*row);
        wire [WIDTH-1:0] imag_first  = {12'd0, imag_i_rows[17*row +: 17]} << (2*row);
        wire [WIDTH-1:0] imag_second = {12'd0, imag_q_rows[17*row +: 17]} << (2*row);

        if (row == 0) begin : g_lowest
            assign real_rows[row*WIDTH +: WIDTH]     = real_first;
            assign real_rows[(row+6)*WIDTH +: WIDTH] = real_second;
            assign imag_rows[row*WIDTH +: WIDTH]     = imag_first;
            assign imag_rows[(row+6)*WIDTH +: WIDTH] = imag_second;
        end else begin : g_upper
            wire [WIDTH-1:0] hi_carry      = {28'd0, hi_neg[row-1]} << (2*row-2);
            wire [WIDTH-1:0] hq_carry      = {28'd0, hq_neg[row-1]} << (2*row-2);
            wire [WIDTH-1:0] flipped_carry = {28'd0, hq_neg_flipped[row-1]} << (2*row-2);

            assign real_rows[row*WIDTH +: WIDTH]     = real_first | hi_carry;
            assign real_rows[(row+6)*WIDTH +: WIDTH] = real_second | hq_carry;
            assign imag_rows[row*WIDTH +: WIDTH]     = imag_first | hi_carry;
            assign imag_rows[(row+6)*WIDTH +: WIDTH] = imag_second | flipped_carry;
        end
    end
endgenerate

assign real_rows[12*WIDTH +: WIDTH] = CORRECTION | ({28'd0, hi_neg[5]} << 10);
assign real_rows[13*WIDTH +: WIDTH] = {28'd0, hq_neg[5]} << 10;
assign real_rows[14*WIDTH +: WIDTH] = {WIDTH{1'b0}};
assign real_rows[15*WIDTH +: WIDTH] = {WIDTH{1'b0}};

assign imag_rows[12*WIDTH +: WIDTH] = CORRECTION | ({28'd0, hi_neg[5]} << 10);
assign imag_rows[13*WIDTH +: WIDTH] = {28'd0, hq_neg_flipped[5]} << 10;
assign imag_rows[14*WIDTH +: WIDTH] = {WIDTH{1'b0}};
assign imag_rows[15*WIDTH +: WIDTH] = {WIDTH{1'b0}};

// ----------------------------------------------------------------------------
// Reduction
// ----------------------------------------------------------------------------
dmp_csa_tree #(
    .WIDTH (WIDTH)
) u_tree_real (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
);

dmp_csa_tree #(
    .WIDTH (WIDTH)
) u_tree_imag (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
);

endmodule
