// ============================================================================
// dmp_part.v
// Hardened partition: ingress, estimate, matched filter
// ============================================================================

module dmp_part #(
`ifdef DMP_C60
    parameter CARRIER_PRB = 162,
    parameter MF_LANES    = 1
`else
    parameter CARRIER_PRB = 273,
    parameter MF_LANES    = 2
`endif
) (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [63:0]  rx_data,
    input  wire         rx_valid,
    input  wire         rx_first,

    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [1:0]   part_id,

    input  wire         sched_go,
    input  wire [1:0]   sched_mode,
    input  wire [7:0]   sched_bundle,
    input  wire [1:0]   sched_pilot,

    output wire         smp_ready,
    output wire         smp_head,
    output wire [4:0]   smp_slot,
    output wire [3:0]   smp_symbol,
    output wire         smp_aligned,

    output wire [79:0]  ps_data,
    output wire         ps_valid,
    output wire         ps_kind,
    output wire         ps_lost,

    output wire [7:0]   est_addr,
    output wire [2:0]   est_ce,
    output wire         est_we,
    output wire [127:0] est_wdata,
    input  wire [127:0] est_rdata,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

// ----------------------------------------------------------------------------
// Clocks and resets
// ----------------------------------------------------------------------------
// In test mode the rx and ring trees run from core_clk, so every chain of
// the partition shifts on one clock.
wire rx_clk_tree;
wire ring_clk_tree;
wire core_sync_rst_n;

dmp_clk_mux u_rx_clk_mux (
    .clk0 (rx_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (rx_clk_tree)
);

dmp_clk_mux u_ring_clk_mux (
    .clk0 (ring_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (ring_clk_tree)
);

dmp_sync_reset u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_rst_n)
);

// Static strap, registered like every other core input
reg [1:0] part_id_q;

always @(posedge core_clk) begin
    part_id_q <= part_id;
end

// ----------------------------------------------------------------------------
// Ingress FIFO
// ----------------------------------------------------------------------------
wire        fifo_pop;
wire [3:0]  fifo_claim_add;
wire        fifo_claim_release;
wire [63:0] head_word;
wire        head_first;
wire        head_valid;
wire        fifo_busy;
wire        overflow_event;
wire        rx_reset_event;
wire        fifo_loss = overflow_event || rx_reset_event;

dmp_ingress_fifo u_fifo (
    .rx_clk         (rx_clk_tree),
    .rx_rst_n_raw   (rx_rst_n),
    .core_clk       (core_clk),
    .core_rst_n_raw (core_rst_n),
    .core_rst_n     (core_sync_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_first       (rx_first),
    .pop            (fifo_pop),
    .claim_add      (fifo_claim_add),
    .claim_release  (fifo_claim_release),
    .head_word      (head_word),
    .head_first     (head_first),
    .head_valid     (head_valid),
    .report_ready   (smp_ready),
    .report_head    (smp_head),
    .report_slot    (smp_slot),
    .report_symbol  (smp_symbol),
    .busy           (fifo_busy),
    .overflow_event (overflow_event),
    .rx_reset_event (rx_reset_event)
);

// ----------------------------------------------------------------------------
// Command sequencer
// ----------------------------------------------------------------------------
wire        cmd_valid;
wire [1:0]  cmd_mode;
wire [7:0]  cmd_bundle;
wire        cmd_buffer;
wire        unaligned_event;

wire        dmrs_valid;
wire [2:0]  dmrs_antenna;
wire [31:0] dmrs_sample;
wire        dmrs_lost;
wire [7:0]  dmrs_bundle;
wire [1:0]  dmrs_pilot;
wire        run_break;

wire        mf_in_valid;
wire        mf_in_ready;
wire [63:0] mf_in_word;
wire [2:0]  mf_in_antenna;
wire        mf_in_buf;
wire        mf_in_lost;

dmp_go_seq #(
    .MF_LANES (MF_LANES)
) u_seq (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .scan_en         (scan_en),
    .sched_go        (sched_go),
    .sched_mode      (sched_mode),
    .sched_bundle    (sched_bundle),
    .sched_pilot     (sched_pilot),
    .cmd_valid       (cmd_valid),
    .cmd_mode        (cmd_mode),
    .cmd_bundle      (cmd_bundle),
    .cmd_buffer      (cmd_buffer),
    .head_word       (head_word),
    .head_first      (head_first),
    .head_valid      (head_valid),
    .report_head     (smp_head),
    .fifo_busy       (fifo_busy),
    .fifo_loss       (fifo_loss),
    .pop             (fifo_pop),
    .claim_add       (fifo_claim_add),
    .claim_release   (fifo_claim_release),
    .aligned         (smp_aligned),
    .unaligned_event (unaligned_event),
    .dmrs_valid      (dmrs_valid),
    .dmrs_antenna    (dmrs_antenna),
    .dmrs_sample     (dmrs_sample),
    .dmrs_lost       (dmrs_lost),
    .dmrs_bundle     (dmrs_bundle),
    .dmrs_pilot      (dmrs_pilot),
    .run_break       (run_break),
    .mf_valid        (mf_in_valid),
    .mf_ready        (mf_in_ready),
    .mf_word         (mf_in_word),
    .mf_antenna      (mf_in_antenna),
    .mf_buf          (mf_in_buf),
    .mf_lost         (mf_in_lost)
);

// ----------------------------------------------------------------------------
// DMRS estimate
// ----------------------------------------------------------------------------
wire         write_request;
wire [7:0]   write_bundle;
wire [383:0] estimate;
wire         gram_valid;
wire [79:0]  gram_data;
wire         gram_lost;
wire         gram_taken;

dmp_dmrs_est #(
    .CARRIER_PRB (CARRIER_PRB)
) u_dmrs (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .scan_en       (scan_en),
    .word_valid    (dmrs_valid),
    .word_antenna  (dmrs_antenna),
    .word_sample   (dmrs_sample),
    .word_lost     (dmrs_lost),
    .word_bundle   (dmrs_bundle),
    .word_pilot    (dmrs_pilot),
    .run_break     (run_break),
    .write_request (write_request),
    .write_bundle  (write_bundle),
    .estimate      (estimate),
    .gram_valid    (gram_valid),
    .gram_data     (gram_data),
    .gram_lost     (gram_lost),
    .gram_taken    (gram_taken)
);

// ----------------------------------------------------------------------------
// Estimate port
// ----------------------------------------------------------------------------
wire [383:0] est0;
wire [383:0] est1;

dmp_est_port u_est_port (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_mode      (cmd_mode),
    .cmd_bundle    (cmd_bundle),
    .cmd_buffer    (cmd_buffer),
    .write_request (write_request),
    .write_bundle  (write_bundle),
    .write_data    (estimate),
    .est_addr      (est_addr),
    .est_ce        (est_ce),
    .est_we        (est_we),
    .est_wdata     (est_wdata),
    .est_rdata     (est_rdata),
    .est0          (est0),
    .est1          (est1)
);

// ----------------------------------------------------------------------------
// Matched filter
// ----------------------------------------------------------------------------
wire        mf_out_valid;
wire [79:0] mf_out_z;
wire        mf_out_lost;

dmp_mf #(
    .MF_LANES (MF_LANES)
) u_mf (
    .clk        (core_clk),
    .rst_n      (core_sync_rst_n),
    .scan_en    (scan_en),
    .in_valid   (mf_in_valid),
    .in_ready   (mf_in_ready),
    .in_word    (mf_in_word),
    .in_antenna (mf_in_antenna),
    .in_buf     (mf_in_buf),
    .in_lost    (mf_in_lost),
    .est0       (est0),
    .est1       (est1),
    .out_valid  (mf_out_valid),
    .out_z      (mf_out_z),
    .out_lost   (mf_out_lost)
);

// ----------------------------------------------------------------------------
// Partial-sum port
// ----------------------------------------------------------------------------
dmp_ps_port u_ps_port (
    .clk        (core_clk),
    .rst_n      (core_sync_rst_n),
    .mf_valid   (mf_out_valid),
    .mf_z       (mf_out_z),
    .mf_lost    (mf_out_lost),
    .gram_valid (gram_valid),
    .gram_data  (gram_data),
    .gram_lost  (gram_lost),
    .gram_taken (gram_taken),
    .ps_data    (ps_data),
    .ps_valid   (ps_valid),
    .ps_kind    (ps_kind),
    .ps_lost    (ps_lost)
);

// ----------------------------------------------------------------------------
// Ring node and registers
// ----------------------------------------------------------------------------
wire        reg_req;
wire        reg_we;
wire [7:0]  reg_addr;
wire [31:0] reg_wdata;
wire [31:0] reg_rdata;
wire        reg_err;

// Node 1 to 4 for partitions 0 to 3. The registered strap is taken into
// the ring domain through synchronizers, so that it is no untimed crossing.
wire [1:0] part_id_ring;

dmp_sync_bit u_part_id_sync0 (
    .clk (ring_clk_tree),
    .d   (part_id_q[0]),
    .q   (part_id_ring[0])
);

dmp_sync_bit u_part_id_sync1 (
    .clk (ring_clk_tree),
    .d   (part_id_q[1]),
    .q   (part_id_ring[1])
);

wire [2:0] node_id = {1'b0, part_id_ring} + 3'd1;

dmp_ring_node u_ring_node (
    .ring_clk       (ring_clk_tree),
    .ring_rst_n_raw (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n_raw (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .node_id        (node_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
);

dmp_part_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .part_id         (part_id_q),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .overflow_event  (overflow_event),
    .unaligned_event (unaligned_event)
);

// ----------------------------------------------------------------------------
// Scan
// ----------------------------------------------------------------------------
// The chains are stitched after placement, which also joins scan_in and
// gates scan_out with scan_en. Until then the outputs rest at 0.
assign scan_out = 8'd0;

endmodule
