// ============================================================================
// scan_shift_part_tb.sv
// Scan shift through every chain of dmp_part
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_part_tb;

  logic       core_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver #(
      .CHAINS (8)
  ) driver (
      .clock    (core_clk),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  // Other clocks stay low, because test_mode hands every tree to core_clk
  dmp_part dut (
      .rx_clk         (1'b0),
      .rx_rst_n       (1'b1),
      .rx_data        (64'd0),
      .rx_valid       (1'b0),
      .rx_first       (1'b0),
      .core_clk       (core_clk),
      .core_rst_n     (1'b1),
      .part_id        (2'd0),
      .sched_go       (1'b0),
      .sched_mode     (2'd0),
      .sched_bundle   (8'd0),
      .sched_pilot    (2'd0),
      .smp_ready      (),
      .smp_head       (),
      .smp_slot       (),
      .smp_symbol     (),
      .smp_aligned    (),
      .ps_data        (),
      .ps_valid       (),
      .ps_kind        (),
      .ps_lost        (),
      .est_addr       (),
      .est_ce         (),
      .est_we         (),
      .est_wdata      (),
      .est_rdata      (128'd0),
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
