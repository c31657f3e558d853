// ============================================================================
// dmp_recip.v
// Restoring divider for 16-bit reciprocals
// ============================================================================

module dmp_recip (
    input             clk,
    input             load,
    input             iterate,
    input             finish,
    input      [43:0] normal,
    output reg [15:0] result
);

// For a divisor normalized to [2**43, 2**44) this gives floor(2**59 / d),
// bit 15 first, one bit per cycle from the cycle after load. A divisor of
// exactly 2**43 yields all ones, which is the clamp to 65535.
reg [44:0] remainder;
reg [43:0] divisor;
reg [14:0] quotient;

wire [44:0] difference = remainder - {1'b0, divisor};
wire        fits       = ~difference[44];
wire [43:0] kept       = fits ? difference[43:0] : remainder[43:0];

always @(posedge clk) begin
    if (load) begin
        remainder <= {1'b1, 44'd0};
        divisor   <= normal;
    end else if (iterate) begin
        remainder <= {kept, 1'b0};
    end
end

always @(posedge clk) begin
    if (iterate) begin
        quotient <= {quotient[13:0], fits};
    end
end

always @(posedge clk) begin
    if (finish) begin
        result <= {quotient, fits};
    end
end

endmodule
