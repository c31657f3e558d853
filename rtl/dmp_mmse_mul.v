// ============================================================================
// dmp_mmse_mul.v
// Two-stage 23 x 23 signed multiplier
// ============================================================================

module dmp_mmse_mul (
    input                    clk,
    input      signed [22:0] a,
    input      signed [22:0] b,
    output reg signed [45:0] product
);

// The low 11 bits of b (unsigned) and the high 12 bits (signed) give two
// partial products in the first stage, which the second stage adds.
wire signed [11:0] b_low  = {1'b0, b[10:0]};
wire signed [11:0] b_high = b[22:11];

reg signed [34:0] low;
reg signed [34:0] high;

always @(posedge clk) begin
    low  <= a * b_low;
    high <= a * b_high;
end

always @(posedge clk) begin
    product <= {high, 11'd0} + {{11{low[34]}}, low};
end

endmodule
