// ============================================================================
// dmp_ps_port.v
// Partial-sum output registers
// ============================================================================

module dmp_ps_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        mf_valid,
    input  wire [79:0] mf_z,
    input  wire        mf_lost,

    input  wire        gram_valid,
    input  wire [79:0] gram_data,
    input  wire        gram_lost,
    output wire        gram_taken,

    output reg  [79:0] ps_data,
    output reg         ps_valid,
    output reg         ps_kind,
    output reg         ps_lost
);

// The matched filter has the port first. Its two cycles per group come at
// fixed times in every partition, so a Gram result that waits for them
// still leaves in the same cycle everywhere.
assign gram_taken = gram_valid && !mf_valid;

always @(posedge clk) begin
    if (!rst_n) begin
        ps_valid <= 1'b0;
        ps_kind  <= 1'b0;
        ps_lost  <= 1'b0;
        ps_data  <= 80'd0;
    end else if (mf_valid) begin
        ps_valid <= 1'b1;
        ps_kind  <= 1'b0;
        ps_lost  <= mf_lost;
        ps_data  <= mf_z;
    end else if (gram_valid) begin
        ps_valid <= 1'b1;
        ps_kind  <= 1'b1;
        ps_lost  <= gram_lost;
        ps_data  <= gram_data;
    end else begin
        ps_valid <= 1'b0;
        ps_kind  <= 1'b0;
        ps_lost  <= 1'b0;
    end
end

endmodule
