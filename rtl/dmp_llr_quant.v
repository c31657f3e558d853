// ============================================================================
// dmp_llr_quant.v
// Rounds one scaled LLR to four bits
// ============================================================================

module dmp_llr_quant (
    input  [35:0] product,
    input  [5:0]  amount,
    input         saturate,
    output [3:0]  llr
);

wire negative = product[35];

// ----------------------------------------------------------------------------
// Sign only, for a scale exponent of 12 or more
// ----------------------------------------------------------------------------
wire zero = ~|product;

wire [3:0] sign_llr = negative ? 4'b1000 :
                      zero     ? 4'b0000 :
                                 4'b0111;

// ----------------------------------------------------------------------------
// Rounding shift and clamp
// ----------------------------------------------------------------------------
// With y = product >> (k-1), the rounded value is (y+1) >> 1, which lies in
// -8..7 exactly when y lies in -17..14. Only six bits of y are formed. The
// bits of the product from amount+5 up decide whether y fits in them, so
// the shifter never builds its upper outputs.
wire [6:0]  limit = {1'b0, amount} + 7'd5;
reg  [35:0] upper;
integer     position;

always @(*) begin
    for (position = 0; position < 36; position = position + 1) begin
        upper[position] = position[6:0] >= limit;
    end
end

wire signed [35:0] value   = product;
wire signed [35:0] shifted = value >>> amount;
wire               outside = |((product ^ {36{negative}}) & upper);
wire        [5:0]  window  = shifted[5:0];
wire               high    = ~window[5] & (window[4:0] > 5'd14);
wire               low     = window[5] & (window[4:0] < 5'd15);
wire        [5:0]  plus    = window + 6'd1;

wire [3:0] round_llr = (outside & negative)  ? 4'b1000 :
                       outside               ? 4'b0111 :
                       high                  ? 4'b0111 :
                       low                   ? 4'b1000 :
                                               plus[4:1];

assign llr = saturate ? sign_llr : round_llr;

endmodule
