// ============================================================================
// dmp_sync_reset.v
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module dmp_sync_reset (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n
);

reg [1:0] sync_q;

always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
        sync_q <= 2'b00;
    end else begin
        sync_q <= {sync_q[0], 1'b1};
    end
end

// Held inactive in test mode so that scan capture never resets the domain
assign rst_n = sync_q[1] | test_mode;

endmodule
