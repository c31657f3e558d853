// ============================================================================
// scan_shift_driver.sv
// Shift clock, chain patterns and scan output trace
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_driver #(
    parameter int CHAINS = 8
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 5.0;

  int cycles;
  int seed;

  initial begin
    clock   = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_driver: +cycles=N is missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // Each line holds the outputs seen in a cycle and the inputs that the next
  // rising edge takes in, both sampled and driven at the falling edge.
  initial begin
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      #0.1;
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
