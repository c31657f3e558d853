// ============================================================================
// dmp_sync_bit.v
// Flop chain synchronizer for one level signal
// ============================================================================

module dmp_sync_bit #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire d,
    output wire q
);

reg [STAGES-1:0] sync_q;

always @(posedge clk) begin
    sync_q <= {sync_q[STAGES-2:0], d};
end

assign q = sync_q[STAGES-1];

endmodule
