// ============================================================================
// ICGx2_ASAP7_75t_R.v
// Behavioural model of the kit clock gate
// ============================================================================

module ICGx2_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

// Latch open while CLK is low
always_latch begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end

assign GCLK = CLK & enable_latch;

endmodule
