// ============================================================================
// dmp_booth_enc.v
// Radix-4 Booth recoding of a 12-bit multiplier
// ============================================================================

module dmp_booth_enc (
    input  [11:0] multiplier,
    output [5:0]  neg,
    output [5:0]  one,
    output [5:0]  two
);

// Digit i = -2*b(2i+1) + b(2i) + b(2i-1), with neg, one and two as in the
// encoder table of "An Efficient Implementation of Wallace Tree Multiplier"
// (section III.B). A 12-bit signed operand needs exactly six digits.
wire [12:0] padded = {multiplier, 1'b0};

genvar digit;
generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : g_digit
        wire high = padded[2*digit+2];
        wire mid  = padded[2*digit+1];
        wire low  = padded[2*digit];

        assign neg[digit] = high;
        assign one[digit] = mid ^ low;
        assign two[digit] = (high & ~mid & ~low) | (~high & mid & low);
    end
endgenerate

endmodule
