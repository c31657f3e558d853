// ============================================================================
// scan_shift_top_tb.sv
// Scan shift through every chain of dmp_top
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic        core_clk;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  scan_shift_driver #(
      .CHAINS (40)
  ) driver (
      .clock    (core_clk),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  // Other clocks stay low, because test_mode hands every tree to core_clk
  dmp_top dut (
      .core_clk       (core_clk),
      .core_rst_n     (1'b1),
      .rx_clk0        (1'b0),
      .rx_rst_n0      (1'b1),
      .rx0_data       (64'd0),
      .rx0_valid      (1'b0),
      .rx0_first      (1'b0),
      .rx_clk1        (1'b0),
      .rx_rst_n1      (1'b1),
      .rx1_data       (64'd0),
      .rx1_valid      (1'b0),
      .rx1_first      (1'b0),
      .rx_clk2        (1'b0),
      .rx_rst_n2      (1'b1),
      .rx2_data       (64'd0),
      .rx2_valid      (1'b0),
      .rx2_first      (1'b0),
      .rx_clk3        (1'b0),
      .rx_rst_n3      (1'b1),
      .rx3_data       (64'd0),
      .rx3_valid      (1'b0),
      .rx3_first      (1'b0),
      .fh_clk         (1'b0),
      .fh_rst_n       (1'b1),
      .fh_tdata       (),
      .fh_tkeep       (),
      .fh_tlast       (),
      .fh_tuser       (),
      .fh_tvalid      (),
      .fh_tready      (1'b1),
      .desc_data      (64'd0),
      .desc_valid     (1'b0),
      .desc_ready     (),
      .ring_clk       (1'b0),
      .ring_rst_n     (1'b1),
      .ring_in_data   (8'd0),
      .ring_in_valid  (1'b0),
      .ring_out_data  (),
      .ring_out_valid (),
      .test_mode      (1'b1),
      .scan_en        (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
  );

endmodule
