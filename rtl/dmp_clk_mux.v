// ============================================================================
// dmp_clk_mux.v
// Static clock select at a tree root
// ============================================================================

module dmp_clk_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk
);

wire sel_n;

// sel is static (test_mode), so no glitch-free switch is needed. Case
// analysis on sel leaves exactly one clock arc through u_mux.
INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
);

AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk)
);

endmodule
