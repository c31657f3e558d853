// ============================================================================
// idle_top_tb.sv
// Idle activity of the dmp_top netlist, configured
// ============================================================================

`timescale 1ns / 1ps

module idle_top_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real RX_PERIOD_NS   = 2.0345;
  localparam real FH_PERIOD_NS   = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS       = 20.0;
  localparam int  SETTLE_CYCLES  = 500;
  localparam int  RING_TIMEOUT   = 400;

  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_PKT_PRB = 8'h08;
  localparam logic [7:0]  REG_CLEAR   = 8'h1C;
  localparam logic [31:0] TOP_ID      = 32'h444D5032;
  localparam logic [31:0] PART_ID     = 32'h50410000;
  localparam logic [31:0] PKT_PRB     = 32'd64;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The clocks start at unrelated phases, as the asynchronous sources would.
  logic       core_clk   = 1'b0;
  logic [3:0] rx_clk     = 4'b0;
  logic       fh_clk     = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] rx_rst_n   = 4'b0;
  logic       fh_rst_n   = 1'b0;
  logic       ring_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  for (genvar index = 0; index < 4; index++) begin : g_rx_clock
    initial begin
      #(0.13 + 0.41 * index);
      forever #(RX_PERIOD_NS / 2.0) rx_clk[index] = ~rx_clk[index];
    end
  end

  initial begin
    #0.37;
    forever #(FH_PERIOD_NS / 2.0) fh_clk = ~fh_clk;
  end

  initial begin
    #1.9;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design, with no samples and no descriptors
  // ==========================================================================
  logic [7:0] ring_in_data  = 8'd0;
  logic       ring_in_valid = 1'b0;

  wire        desc_ready;
  wire [63:0] fh_tdata;
  wire [7:0]  fh_tkeep;
  wire        fh_tlast;
  wire        fh_tuser;
  wire        fh_tvalid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [39:0] scan_out;

  dmp_top dut (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .rx_clk0        (rx_clk[0]),
      .rx_rst_n0      (rx_rst_n[0]),
      .rx0_data       (64'd0),
      .rx0_valid      (1'b0),
      .rx0_first      (1'b0),
      .rx_clk1        (rx_clk[1]),
      .rx_rst_n1      (rx_rst_n[1]),
      .rx1_data       (64'd0),
      .rx1_valid      (1'b0),
      .rx1_first      (1'b0),
      .rx_clk2        (rx_clk[2]),
      .rx_rst_n2      (rx_rst_n[2]),
      .rx2_data       (64'd0),
      .rx2_valid      (1'b0),
      .rx2_first      (1'b0),
      .rx_clk3        (rx_clk[3]),
      .rx_rst_n3      (rx_rst_n[3]),
      .rx3_data       (64'd0),
      .rx3_valid      (1'b0),
      .rx3_first      (1'b0),
      .fh_clk         (fh_clk),
      .fh_rst_n       (fh_rst_n),
      .fh_tdata       (fh_tdata),
      .fh_tkeep       (fh_tkeep),
      .fh_tlast       (fh_tlast),
      .fh_tuser       (fh_tuser),
      .fh_tvalid      (fh_tvalid),
      .fh_tready      (1'b1),
      .desc_data      (64'd0),
      .desc_valid     (1'b0),
      .desc_ready     (desc_ready),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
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
  // Ring host
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL idle: %s at %0.3f ns", message, $realtime);
  endtask

  function automatic logic [47:0] ring_frame(int node, bit write, logic [7:0] address, logic [31:0] data);
    return {data, address, write, 4'b0000, 3'(node)};
  endfunction

  // A frame is sent after one idle cycle, and the six bytes that come back
  // on ring_out are the node's answer.
  task automatic ring_access(input logic [47:0] request, output logic [47:0] response);
    int count;
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = request[8 * index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;

    count    = 0;
    waited   = 0;
    response = '0;
    while (count < 6 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        response[8 * count +: 8] = ring_out_data;
        count++;
      end else if (count > 0) begin
        break;
      end
      waited++;
    end
    if (count != 6) begin
      fail($sformatf("ring frame %h answered with %0d bytes", request, count));
    end else if (response[7:0] !== (request[7:0] | 8'h40)) begin
      fail($sformatf("ring frame %h answered %h", request, response));
    end
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] value);
    logic [47:0] response;
    ring_access(ring_frame(node, 1'b1, address, value), response);
  endtask

  task automatic ring_expect(input int node, input logic [7:0] address, input logic [31:0] expected);
    logic [47:0] response;
    ring_access(ring_frame(node, 1'b0, address, 32'h0), response);
    if (response[47:16] !== expected) begin
      fail($sformatf("node %0d address %h reads %h, expected %h", node, address, response[47:16], expected));
    end
  endtask

  // ==========================================================================
  // Outputs at rest
  // ==========================================================================
  bit window = 1'b0;

  always @(posedge core_clk) begin
    if (window && desc_ready !== 1'b1) fail($sformatf("desc_ready is %b while idle", desc_ready));
  end

  always @(posedge fh_clk) begin
    if (window && fh_tvalid !== 1'b0) fail($sformatf("fh_tvalid is %b while idle", fh_tvalid));
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int  cycles;
    real start_ns;
    real end_ns;
    string dump;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("dump=%s", dump)) dump = "idle.vcd";

    // resets, ring first and core last as the workload run releases them
    #(1.0 + RESET_NS);
    ring_rst_n = 1'b1;
    #0.3;
    fh_rst_n = 1'b1;
    for (int index = 0; index < 4; index++) begin
      #0.2;
      rx_rst_n[index] = 1'b1;
    end
    #5.0;
    core_rst_n = 1'b1;
    repeat (25) @(posedge ring_clk);

    // configuration of the workload run, then a check of every node
    ring_write(0, REG_PKT_PRB, PKT_PRB);
    ring_write(0, REG_CLEAR, 32'h1);
    for (int part = 0; part < 4; part++) ring_write(part + 1, REG_CLEAR, 32'h1);
    ring_expect(0, REG_PKT_PRB, PKT_PRB);
    ring_expect(0, REG_ID, TOP_ID);
    for (int part = 0; part < 4; part++) ring_expect(part + 1, REG_ID, PART_ID | part);

    // idle window, nets of the top and of each partition
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $dumpfile(dump);
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_part0);
    $dumpvars(1, dut.u_part1);
    $dumpvars(1, dut.u_part2);
    $dumpvars(1, dut.u_part3);
    start_ns = $realtime;
    window   = 1'b1;
    repeat (cycles) @(posedge core_clk);
    end_ns = $realtime;
    window = 1'b0;
    $dumpflush;

    $display("IDLE window %0.3f %0.3f ns, %0d core_clk cycles", start_ns, end_ns, cycles);
    if (errors != 0) begin
      $display("FAIL idle: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS idle: configured over the ring, %0d core_clk cycles with no samples or descriptors", cycles);
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("FAIL idle: watchdog at 200 us");
    $fatal(1);
  end

endmodule
