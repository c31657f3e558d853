// ============================================================================
// xprop_top_tb.sv
// Control outputs of dmp_top known from reset on
// ============================================================================

`timescale 1ns / 1ps

module xprop_top_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real RX_PERIOD_NS   = 2.0345;
  localparam real FH_PERIOD_NS   = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_START_NS = 1.0;
  localparam real RESET_NS       = 20.0;
  localparam real IDLE_NS        = 1000.0;
  localparam real DRAIN_NS       = 2000.0;
  localparam int  REPORTED       = 8;

  // ==========================================================================
  // Clocks, resets and stimulus
  // ==========================================================================
  // Every register starts unknown. All resets fall 1 ns in, so that the
  // asynchronous assertion sees an edge, and are held low for their specified
  // minimum before they rise together.
  logic        core_clk = 1'b0;
  logic [3:0]  rx_clk   = 4'b0;
  logic        fh_clk   = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n    = 1'b1;
  logic        start    = 1'b0;
  logic        checking = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RX_PERIOD_NS / 2.0)   rx_clk   = ~rx_clk;
  always #(FH_PERIOD_NS / 2.0)   fh_clk   = ~fh_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  logic [63:0]  desc_data;
  logic         desc_valid;
  wire          desc_ready;
  logic [255:0] rx_data;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_first;
  logic         source_done;
  logic [7:0]   ring_in_data  = 8'd0;
  logic         ring_in_valid = 1'b0;

  wire [63:0] fh_tdata;
  wire [7:0]  fh_tkeep;
  wire        fh_tlast;
  wire        fh_tuser;
  wire        fh_tvalid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [39:0] scan_out;

  case_source source (
      .core_clk   (core_clk),
      .rx_clk     (rx_clk),
      .start      (start),
      .desc_data  (desc_data),
      .desc_valid (desc_valid),
      .desc_ready (desc_ready),
      .rx_data    (rx_data),
      .rx_valid   (rx_valid),
      .rx_first   (rx_first),
      .done       (source_done)
  );

  dmp_top dut (
      .core_clk       (core_clk),
      .core_rst_n     (rst_n),
      .rx_clk0        (rx_clk[0]),
      .rx_rst_n0      (rst_n),
      .rx0_data       (rx_data[63:0]),
      .rx0_valid      (rx_valid[0]),
      .rx0_first      (rx_first[0]),
      .rx_clk1        (rx_clk[1]),
      .rx_rst_n1      (rst_n),
      .rx1_data       (rx_data[127:64]),
      .rx1_valid      (rx_valid[1]),
      .rx1_first      (rx_first[1]),
      .rx_clk2        (rx_clk[2]),
      .rx_rst_n2      (rst_n),
      .rx2_data       (rx_data[191:128]),
      .rx2_valid      (rx_valid[2]),
      .rx2_first      (rx_first[2]),
      .rx_clk3        (rx_clk[3]),
      .rx_rst_n3      (rst_n),
      .rx3_data       (rx_data[255:192]),
      .rx3_valid      (rx_valid[3]),
      .rx3_first      (rx_first[3]),
      .fh_clk         (fh_clk),
      .fh_rst_n       (rst_n),
      .fh_tdata       (fh_tdata),
      .fh_tkeep       (fh_tkeep),
      .fh_tlast       (fh_tlast),
      .fh_tuser       (fh_tuser),
      .fh_tvalid      (fh_tvalid),
      .fh_tready      (1'b1),
      .desc_data      (desc_data),
      .desc_valid     (desc_valid),
      .desc_ready     (desc_ready),
      .ring_clk       (ring_clk),
      .ring_rst_n     (rst_n),
      .ring_in_data   (ring_in_data),
      .ring_in_valid  (ring_in_valid),
      .ring_out_data  (ring_out_data),
      .ring_out_valid (ring_out_valid),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (40'd0),
      .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks at every edge of each output's clock
  // ==========================================================================
  int samples;
  int unknown;

  task automatic judge(input string name, input logic [39:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge fh_clk) begin
    if (checking) begin
      judge("fh_tvalid", {39'd0, fh_tvalid});
      judge("fh_tlast", {39'd0, fh_tlast});
      judge("fh_tuser", {39'd0, fh_tuser});
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      judge("desc_ready", {39'd0, desc_ready});
      judge("scan_out", scan_out);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      judge("ring_out_valid", {39'd0, ring_out_valid});
    end
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================
  int  returned;
  byte frame [6] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      returned++;
    end
  end

  initial begin
    string level;
    samples  = 0;
    unknown  = 0;
    returned = 0;
    if (!$value$plusargs("level=%s", level)) begin
      level = "dmp_top";
    end

    #(RESET_START_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n    = 1'b1;
    checking = 1'b1;

    // One register read of the top node, then traffic
    repeat (4) @(negedge ring_clk);
    foreach (frame[index]) begin
      ring_in_data  = frame[index];
      ring_in_valid = 1'b1;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;

    #(IDLE_NS);
    start = 1'b1;
    wait (source_done === 1'b1);
    #(DRAIN_NS);

    if (unknown != 0 || returned != 6) begin
      $display("FAIL xprop %s: %0d unknown of %0d control output samples after reset, %0d of 6 ring bytes returned",
               level, unknown, samples, returned);
      $fatal(1);
    end
    $display("PASS xprop %s: 0 unknown of %0d control output samples after reset, ring frame returned",
             level, samples);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL xprop: watchdog at 2 ms");
    $fatal(1);
  end

endmodule
