// ============================================================================
// dmp_booth_pp.v
// Six radix-4 partial products of a 16-bit multiplicand
// ============================================================================

module dmp_booth_pp (
    input  [15:0]  multiplicand,
    input  [5:0]   neg,
    input  [5:0]   one,
    input  [5:0]   two,
    output [101:0] rows
);

// Each row is the 17-bit product of the multiplicand and one digit, in one's
// complement when neg is set, after the partial product generator of "An
// Efficient Implementation of Wallace Tree Multiplier" (section III.C). The
// caller adds neg at the row's lowest bit. The sign bit leaves inverted, so
// that the tree adds one constant for all sign extensions.
wire [16:0] single = {multiplicand[15], multiplicand};
wire [16:0] double = {multiplicand, 1'b0};

genvar row;
genvar bit_index;
generate
    for (row = 0; row < 6; row = row + 1) begin : g_row
        for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin : g_bit
            wire chosen = (one[row] & single[bit_index]) | (two[row] & double[bit_index]);
            wire value  = chosen ^ neg[row];

            if (bit_index == 16) begin : g_sign
                assign rows[17*row+bit_index] = ~value;
            end else begin : g_body
                assign rows[17*row+bit_index] = value;
            end
        end
    end
endgenerate

endmodule
