// ============================================================================
// dmp_csa42.v
// Row of 4:2 compressors
// ============================================================================

module dmp_csa42 #(
    parameter WIDTH = 29
) (
    input  [WIDTH-1:0] in0,
    input  [WIDTH-1:0] in1,
    input  [WIDTH-1:0] in2,
    input  [WIDTH-1:0] in3,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

// Two full adders per column in XOR and multiplexer form, as in "Efficient
// Architecture for Radix-2 Booth Multiplication Using 4:2 Compressors"
// (section 3) and the 8x8 multiplier with 4-2 compressors (IJERGS 3(2), 2015,
// "Design of a 4-2 Compressor"). Both carries out of the top column are
// dropped, because the sums are taken modulo 2**WIDTH.
wire [WIDTH-1:0] lateral;
wire [WIDTH-2:0] upper;

assign lateral[0] = 1'b0;

genvar column;
generate
    for (column = 0; column < WIDTH; column = column + 1) begin : g_column
        wire low_pair  = in0[column] ^ in1[column];
        wire high_pair = in2[column] ^ in3[column];
        wire parity    = low_pair ^ high_pair;

        assign sum[column] = parity ^ lateral[column];

        if (column < WIDTH - 1) begin : g_carry
            assign lateral[column+1] = low_pair ? in2[column] : in0[column];
            assign upper[column]     = parity ? lateral[column] : in3[column];
        end
    end
endgenerate

assign carry = {upper, 1'b0};

endmodule
