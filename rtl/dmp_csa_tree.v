// ============================================================================
// dmp_csa_tree.v
// Sixteen rows to two in three 4:2 levels
// ============================================================================

module dmp_csa_tree #(
    parameter WIDTH = 29
) (
    input  [16*WIDTH-1:0] rows,
    output [WIDTH-1:0]    sum,
    output [WIDTH-1:0]    carry
);

// Row counts fall 16, 8, 4, 2, the power-of-two stage heights of the 8x8
// multiplier with 4-2 compressors (IJERGS 3(2), 2015, "Proposed 8x8
// Multiplier using 4-2 Compressors").
wire [8*WIDTH-1:0] level1;
wire [4*WIDTH-1:0] level2;

genvar group;
generate
    for (group = 0; group < 4; group = group + 1) begin : g_level1
        dmp_csa42 #(
            .WIDTH (WIDTH)
        ) u_csa (
            .in0   (rows[(4*group+0)*WIDTH +: WIDTH]),
            .in1   (rows[(4*group+1)*WIDTH +: WIDTH]),
            .in2   (rows[(4*group+2)*WIDTH +: WIDTH]),
            .in3   (rows[(4*group+3)*WIDTH +: WIDTH]),
            .sum   (level1[(2*group+0)*WIDTH +: WIDTH]),
            .carry (level1[(2*group+1)*WIDTH +: WIDTH])
        );
    end

    for (group = 0; group < 2; group = group + 1) begin : g_level2
        dmp_csa42 #(
            .WIDTH (WIDTH)
        ) u_csa (
            .in0   (level1[(4*group+0)*WIDTH +: WIDTH]),
            .in1   (level1[(4*group+1)*WIDTH +: WIDTH]),
            .in2   (level1[(4*group+2)*WIDTH +: WIDTH]),
            .in3   (level1[(4*group+3)*WIDTH +: WIDTH]),
            .sum   (level2[(2*group+0)*WIDTH +: WIDTH]),
            .carry (level2[(2*group+1)*WIDTH +: WIDTH])
        );
    end
endgenerate

dmp_csa42 #(
    .WIDTH (WIDTH)
) u_level3 (
    .in0   (level2[0*WIDTH +: WIDTH]),
    .in1   (level2[1*WIDTH +: WIDTH]),
    .in2   (level2[2*WIDTH +: WIDTH]),
    .in3   (level2[3*WIDTH +: WIDTH]),
    .sum   (sum),
    .carry (carry)
);

endmodule
