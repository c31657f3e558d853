// ============================================================================
// latency_top_tb.sv
// Latency from an RE's last antenna word to its LLRs
// ============================================================================

`timescale 1ns / 1ps

module latency_top_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real RX_PERIOD_NS   = 2.0345;
  localparam real FH_PERIOD_NS   = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS       = 40.0;
  localparam real DRAIN_NS       = 2000.0;
  localparam int  LIMIT_CYCLES   = 40;
  localparam int  SYMBOLS        = 14;
  localparam int  GROUPS         = 1638;
  localparam int  LONGEST        = 1000;

  // ==========================================================================
  // Clocks, resets and stimulus
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic [3:0]  rx_clk   = 4'b0;
  logic        fh_clk   = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        start    = 1'b0;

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
      .fh_tdata       (),
      .fh_tkeep       (),
      .fh_tlast       (),
      .fh_tuser       (),
      .fh_tvalid      (),
      .fh_tready      (1'b1),
      .desc_data      (desc_data),
      .desc_valid     (desc_valid),
      .desc_ready     (desc_ready),
      .ring_clk       (ring_clk),
      .ring_rst_n     (rst_n),
      .ring_in_data   (8'd0),
      .ring_in_valid  (1'b0),
      .ring_out_data  (),
      .ring_out_valid (),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (40'd0),
      .scan_out       ()
  );

  // ==========================================================================
  // Probes
  // ==========================================================================
  // A word leaves a partition's FIFO in the cycle in which the command
  // sequencer pops it. Words after a header are counted, so word 8k+7 is the
  // antenna 7 word of group k, the last sample of subcarriers 2k and 2k+1.
  logic        pop   [4];
  logic        first [4];
  logic [63:0] head  [4];

  assign pop[0]   = dut.u_part0.u_seq.pop;
  assign pop[1]   = dut.u_part1.u_seq.pop;
  assign pop[2]   = dut.u_part2.u_seq.pop;
  assign pop[3]   = dut.u_part3.u_seq.pop;
  assign first[0] = dut.u_part0.u_seq.head_first;
  assign first[1] = dut.u_part1.u_seq.head_first;
  assign first[2] = dut.u_part2.u_seq.head_first;
  assign first[3] = dut.u_part3.u_seq.head_first;
  assign head[0]  = dut.u_part0.u_seq.head_word;
  assign head[1]  = dut.u_part1.u_seq.head_word;
  assign head[2]  = dut.u_part2.u_seq.head_word;
  assign head[3]  = dut.u_part3.u_seq.head_word;

  // The packetizer takes one RE per valid cycle, named by its tag
  wire        llr_valid  = dut.u_pktz.in_valid;
  wire [53:0] llr_tag    = dut.u_pktz.in_tag;
  wire        llr_marker = llr_tag[5];
  wire [3:0]  llr_re     = llr_tag[9:6];
  wire [8:0]  llr_prb    = llr_tag[18:10];
  wire [3:0]  llr_symbol = llr_tag[40:37];

  int cycle;
  int words [4];
  int symbol [4];
  int last_word [4][SYMBOLS][GROUPS];
  int histogram [LONGEST];
  int measured;
  int unmatched;
  int worst;

  initial begin
    cycle     = 0;
    measured  = 0;
    unmatched = 0;
    worst     = 0;
    foreach (histogram[index]) histogram[index] = 0;
    foreach (last_word[part, sym, group]) last_word[part][sym][group] = -1;
    foreach (symbol[part]) begin
      symbol[part] = -1;
      words[part]  = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int part = 0; part < 4; part++) begin
      if (pop[part] === 1'b1) begin
        if (first[part] === 1'b1) begin
          symbol[part] = head[part][11:8];
          words[part]  = 0;
        end else begin
          if (symbol[part] >= 0 && symbol[part] < SYMBOLS && words[part] % 8 == 7 && words[part] / 8 < GROUPS) begin
            last_word[part][symbol[part]][words[part] / 8] = cycle;
          end
          words[part] = words[part] + 1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    int group;
    int latest;
    if (llr_valid === 1'b1 && llr_marker === 1'b0) begin
      group  = 6 * llr_prb + llr_re / 2;
      latest = -1;
      if (llr_symbol < SYMBOLS && group < GROUPS) begin
        for (int part = 0; part < 4; part++) begin
          if (last_word[part][llr_symbol][group] < 0) begin
            latest = -1;
            break;
          end
          if (last_word[part][llr_symbol][group] > latest) begin
            latest = last_word[part][llr_symbol][group];
          end
        end
      end
      if (latest < 0 || cycle - latest >= LONGEST) begin
        unmatched++;
        if (unmatched <= 5) begin
          $display("latency: RE of symbol %0d PRB %0d RE %0d has no last word", llr_symbol, llr_prb, llr_re);
        end
      end else begin
        histogram[cycle - latest]++;
        measured++;
        if (cycle - latest > worst) begin
          worst = cycle - latest;
        end
      end
    end
  end

  // ==========================================================================
  // Lane count and carrier
  // ==========================================================================
  // The top spaces data commands for its own MF_LANES. Partitions built with
  // another count still give the same sums, so the run would pass and show
  // the latency of lanes that the partitions do not have.
  int part_lanes [4];
  int part_carrier [4];

  initial begin
    part_lanes[0]   = dut.u_part0.MF_LANES;
    part_lanes[1]   = dut.u_part1.MF_LANES;
    part_lanes[2]   = dut.u_part2.MF_LANES;
    part_lanes[3]   = dut.u_part3.MF_LANES;
    part_carrier[0] = dut.u_part0.CARRIER_PRB;
    part_carrier[1] = dut.u_part1.CARRIER_PRB;
    part_carrier[2] = dut.u_part2.CARRIER_PRB;
    part_carrier[3] = dut.u_part3.CARRIER_PRB;
    for (int part = 0; part < 4; part++) begin
      if (part_lanes[part] != dut.MF_LANES || part_carrier[part] != dut.CARRIER_PRB) begin
        $display("FAIL latency: partition %0d has MF_LANES %0d and CARRIER_PRB %0d, the top %0d and %0d",
                 part, part_lanes[part], part_carrier[part], dut.MF_LANES, dut.CARRIER_PRB);
        $fatal(1);
      end
    end
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================
  initial begin
    int typical;
    int seen;
    int best;

    #(RESET_NS);
    rst_n = 1'b1;
    #(RESET_NS);
    start = 1'b1;
    wait (source_done === 1'b1);
    #(DRAIN_NS);

    typical = 0;
    seen    = 0;
    best    = -1;
    for (int latency = 0; latency < LONGEST; latency++) begin
      if (histogram[latency] > 0 && best < 0) begin
        best = latency;
      end
      if (seen < (measured + 1) / 2) begin
        typical = latency;
      end
      seen += histogram[latency];
    end
    for (int latency = 0; latency < LONGEST; latency++) begin
      if (histogram[latency] > 0) begin
        $display("LATENCY %0d cycles: %0d REs", latency, histogram[latency]);
      end
    end

    if (measured == 0 || unmatched != 0) begin
      $display("FAIL latency: %0d REs measured, %0d without a last antenna word", measured, unmatched);
      $fatal(1);
    end else if (worst > LIMIT_CYCLES) begin
      $display("FAIL latency: worst %0d core cycles (limit %0d), typical %0d, best %0d, over %0d REs",
               worst, LIMIT_CYCLES, typical, best, measured);
      $fatal(1);
    end
    $display("PASS latency: worst %0d core cycles (limit %0d), typical %0d, best %0d, over %0d REs, MF_LANES %0d, CARRIER_PRB %0d",
             worst, LIMIT_CYCLES, typical, best, measured, dut.MF_LANES, dut.CARRIER_PRB);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL latency: watchdog at 2 ms");
    $fatal(1);
  end

endmodule
