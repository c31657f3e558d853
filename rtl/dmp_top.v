// ============================================================================
// dmp_top.v
// Offshore-DMP top level
// ============================================================================

// CARRIER_PRB and MF_LANES must equal dmp_part's own defaults, because the
// hardened partition is instantiated without a parameter override and the
// scheduler's data command spacing follows from the lanes. DMP_C60 sets the
// defaults of both levels for 60 MHz carriers.
module dmp_top #(
`ifdef DMP_C60
    parameter CARRIER_PRB = 162,
    parameter MF_LANES    = 1
`else
    parameter CARRIER_PRB = 273,
    parameter MF_LANES    = 2
`endif
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        rx_clk0,
    input  wire        rx_rst_n0,
    input  wire [63:0] rx0_data,
    input  wire        rx0_valid,
    input  wire        rx0_first,
    input  wire        rx_clk1,
    input  wire        rx_rst_n1,
    input  wire [63:0] rx1_data,
    input  wire        rx1_valid,
    input  wire        rx1_first,
    input  wire        rx_clk2,
    input  wire        rx_rst_n2,
    input  wire [63:0] rx2_data,
    input  wire        rx2_valid,
    input  wire        rx2_first,
    input  wire        rx_clk3,
    input  wire        rx_rst_n3,
    input  wire [63:0] rx3_data,
    input  wire        rx3_valid,
    input  wire        rx3_first,

    input  wire        fh_clk,
    input  wire        fh_rst_n,
    output wire [63:0] fh_tdata,
    output wire [7:0]  fh_tkeep,
    output wire        fh_tlast,
    output wire        fh_tuser,
    output wire        fh_tvalid,
    input  wire        fh_tready,

    input  wire [63:0] desc_data,
    input  wire        desc_valid,
    output wire        desc_ready,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_valid,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [39:0] scan_in,
    output wire [39:0] scan_out
);

// ----------------------------------------------------------------------------
// Clock roots and core reset
// ----------------------------------------------------------------------------
wire fh_clk_tree;
wire ring_clk_tree;
wire core_rst_n_sync;

dmp_clk_mux u_fh_clk_mux (
    .clk0 (fh_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (fh_clk_tree)
);

dmp_clk_mux u_ring_clk_mux (
    .clk0 (ring_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (ring_clk_tree)
);

dmp_sync_reset u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
);

// ----------------------------------------------------------------------------
// Lockstep commands and head reports
// ----------------------------------------------------------------------------
wire        sched_go;
wire [1:0]  sched_mode;
wire [7:0]  sched_bundle;
wire [1:0]  sched_pilot;
wire [3:0]  smp_ready;
wire [3:0]  smp_head;
wire [3:0]  smp_aligned;
wire [19:0] smp_slot;
wire [15:0] smp_symbol;

// ----------------------------------------------------------------------------
// Register ring, top node first
// ----------------------------------------------------------------------------
wire [7:0]  ring_data_0;
wire        ring_valid_0;
wire [7:0]  ring_data_1;
wire        ring_valid_1;
wire [7:0]  ring_data_2;
wire        ring_valid_2;
wire [7:0]  ring_data_3;
wire        ring_valid_3;
wire [7:0]  ring_data_4;
wire        ring_valid_4;

wire        reg_req;
wire        reg_we;
wire [7:0]  reg_addr;
wire [31:0] reg_wdata;
wire [31:0] reg_rdata;
wire        reg_err;

dmp_ring_node u_ring_node (
    .ring_clk       (ring_clk_tree),
    .ring_rst_n_raw (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n_raw (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .node_id        (3'd0),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data_0),
    .ring_out_valid (ring_valid_0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
);

// The ring leaves partition 3 at the east edge and is registered again at
// the west port, where the output is timed from a top flop.
always @(posedge ring_clk_tree) begin
    ring_out_data  <= ring_data_4;
    ring_out_valid <= ring_valid_4;
end

// ----------------------------------------------------------------------------
// Partition 0
// ----------------------------------------------------------------------------
wire [79:0]  ps_data_0;
wire         ps_valid_0;
wire         ps_kind_0;
wire         ps_lost_0;
wire [7:0]   est_addr_0;
wire [2:0]   est_ce_0;
wire         est_we_0;
wire [127:0] est_wdata_0;
wire [127:0] est_rdata_0;
wire [127:0] est_macro_rdata_0_0;
wire [127:0] est_macro_rdata_0_1;
wire [127:0] est_macro_rdata_0_2;

dmp_part u_part0 (
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx0_data),
    .rx_valid       (rx0_valid),
    .rx_first       (rx0_first),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .part_id        (2'd0),
    .sched_go       (sched_go),
    .sched_mode     (sched_mode),
    .sched_bundle   (sched_bundle),
    .sched_pilot    (sched_pilot),
    .smp_ready      (smp_ready[0]),
    .smp_head       (smp_head[0]),
    .smp_slot       (smp_slot[4:0]),
    .smp_symbol     (smp_symbol[3:0]),
    .smp_aligned    (smp_aligned[0]),
    .ps_data        (ps_data_0),
    .ps_valid       (ps_valid_0),
    .ps_kind        (ps_kind_0),
    .ps_lost        (ps_lost_0),
    .est_addr       (est_addr_0),
    .est_ce         (est_ce_0),
    .est_we         (est_we_0),
    .est_wdata      (est_wdata_0),
    .est_rdata      (est_rdata_0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data_0),
    .ring_in_valid  (ring_valid_0),
    .ring_out_data  (ring_data_1),
    .ring_out_valid (ring_valid_1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
);

`ifdef DMP_LP
// Estimate macro clocks
// The macro view charges clock energy on each edge whether ce is set or
// not, so each macro is clocked through a gate enabled by its ce.
wire est_clk0_0;
wire est_clk0_1;
wire est_clk0_2;

dmp_icg u_est_gate0_0 (
    .clk     (core_clk),
    .en      (est_ce_0[0]),
    .test_en (scan_en),
    .gclk    (est_clk0_0)
);

dmp_icg u_est_gate0_1 (
    .clk     (core_clk),
    .en      (est_ce_0[1]),
    .test_en (scan_en),
    .gclk    (est_clk0_1)
);

dmp_icg u_est_gate0_2 (
    .clk     (core_clk),
    .en      (est_ce_0[2]),
    .test_en (scan_en),
    .gclk    (est_clk0_2)
);

`endif
dmp_sram_256x128 u_est_mem0_0 (
`ifdef DMP_LP
    .clk   (est_clk0_0),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_0[0]),
    .we    (est_we_0),
    .addr  (est_addr_0),
    .wdata (est_wdata_0),
    .rdata (est_macro_rdata_0_0)
);

dmp_sram_256x128 u_est_mem0_1 (
`ifdef DMP_LP
    .clk   (est_clk0_1),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_0[1]),
    .we    (est_we_0),
    .addr  (est_addr_0),
    .wdata (est_wdata_0),
    .rdata (est_macro_rdata_0_1)
);

dmp_sram_256x128 u_est_mem0_2 (
`ifdef DMP_LP
    .clk   (est_clk0_2),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_0[2]),
    .we    (est_we_0),
    .addr  (est_addr_0),
    .wdata (est_wdata_0),
    .rdata (est_macro_rdata_0_2)
);

dmp_est_mux u_est_mux0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .est_ce        (est_ce_0),
    .est_we        (est_we_0),
    .macro_rdata_0 (est_macro_rdata_0_0),
    .macro_rdata_1 (est_macro_rdata_0_1),
    .macro_rdata_2 (est_macro_rdata_0_2),
    .est_rdata     (est_rdata_0)
);
// ----------------------------------------------------------------------------
// Partition 1
// ----------------------------------------------------------------------------
wire [79:0]  ps_data_1;
wire         ps_valid_1;
wire         ps_kind_1;
wire         ps_lost_1;
wire [7:0]   est_addr_1;
wire [2:0]   est_ce_1;
wire         est_we_1;
wire [127:0] est_wdata_1;
wire [127:0] est_rdata_1;
wire [127:0] est_macro_rdata_1_0;
wire [127:0] est_macro_rdata_1_1;
wire [127:0] est_macro_rdata_1_2;

dmp_part u_part1 (
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx1_data),
    .rx_valid       (rx1_valid),
    .rx_first       (rx1_first),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .part_id        (2'd1),
    .sched_go       (sched_go),
    .sched_mode     (sched_mode),
    .sched_bundle   (sched_bundle),
    .sched_pilot    (sched_pilot),
    .smp_ready      (smp_ready[1]),
    .smp_head       (smp_head[1]),
    .smp_slot       (smp_slot[9:5]),
    .smp_symbol     (smp_symbol[7:4]),
    .smp_aligned    (smp_aligned[1]),
    .ps_data        (ps_data_1),
    .ps_valid       (ps_valid_1),
    .ps_kind        (ps_kind_1),
    .ps_lost        (ps_lost_1),
    .est_addr       (est_addr_1),
    .est_ce         (est_ce_1),
    .est_we         (est_we_1),
    .est_wdata      (est_wdata_1),
    .est_rdata      (est_rdata_1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data_1),
    .ring_in_valid  (ring_valid_1),
    .ring_out_data  (ring_data_2),
    .ring_out_valid (ring_valid_2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
);

`ifdef DMP_LP
// Estimate macro clocks
wire est_clk1_0;
wire est_clk1_1;
wire est_clk1_2;

dmp_icg u_est_gate1_0 (
    .clk     (core_clk),
    .en      (est_ce_1[0]),
    .test_en (scan_en),
    .gclk    (est_clk1_0)
);

dmp_icg u_est_gate1_1 (
    .clk     (core_clk),
    .en      (est_ce_1[1]),
    .test_en (scan_en),
    .gclk    (est_clk1_1)
);

dmp_icg u_est_gate1_2 (
    .clk     (core_clk),
    .en      (est_ce_1[2]),
    .test_en (scan_en),
    .gclk    (est_clk1_2)
);

`endif
dmp_sram_256x128 u_est_mem1_0 (
`ifdef DMP_LP
    .clk   (est_clk1_0),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_1[0]),
    .we    (est_we_1),
    .addr  (est_addr_1),
    .wdata (est_wdata_1),
    .rdata (est_macro_rdata_1_0)
);

dmp_sram_256x128 u_est_mem1_1 (
`ifdef DMP_LP
    .clk   (est_clk1_1),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_1[1]),
    .we    (est_we_1),
    .addr  (est_addr_1),
    .wdata (est_wdata_1),
    .rdata (est_macro_rdata_1_1)
);

dmp_sram_256x128 u_est_mem1_2 (
`ifdef DMP_LP
    .clk   (est_clk1_2),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_1[2]),
    .we    (est_we_1),
    .addr  (est_addr_1),
    .wdata (est_wdata_1),
    .rdata (est_macro_rdata_1_2)
);

dmp_est_mux u_est_mux1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .est_ce        (est_ce_1),
    .est_we        (est_we_1),
    .macro_rdata_0 (est_macro_rdata_1_0),
    .macro_rdata_1 (est_macro_rdata_1_1),
    .macro_rdata_2 (est_macro_rdata_1_2),
    .est_rdata     (est_rdata_1)
);
// ----------------------------------------------------------------------------
// Partition 2
// ----------------------------------------------------------------------------
wire [79:0]  ps_data_2;
wire         ps_valid_2;
wire         ps_kind_2;
wire         ps_lost_2;
wire [7:0]   est_addr_2;
wire [2:0]   est_ce_2;
wire         est_we_2;
wire [127:0] est_wdata_2;
wire [127:0] est_rdata_2;
wire [127:0] est_macro_rdata_2_0;
wire [127:0] est_macro_rdata_2_1;
wire [127:0] est_macro_rdata_2_2;

dmp_part u_part2 (
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx2_data),
    .rx_valid       (rx2_valid),
    .rx_first       (rx2_first),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .part_id        (2'd2),
    .sched_go       (sched_go),
    .sched_mode     (sched_mode),
    .sched_bundle   (sched_bundle),
    .sched_pilot    (sched_pilot),
    .smp_ready      (smp_ready[2]),
    .smp_head       (smp_head[2]),
    .smp_slot       (smp_slot[14:10]),
    .smp_symbol     (smp_symbol[11:8]),
    .smp_aligned    (smp_aligned[2]),
    .ps_data        (ps_data_2),
    .ps_valid       (ps_valid_2),
    .ps_kind        (ps_kind_2),
    .ps_lost        (ps_lost_2),
    .est_addr       (est_addr_2),
    .est_ce         (est_ce_2),
    .est_we         (est_we_2),
    .est_wdata      (est_wdata_2),
    .est_rdata      (est_rdata_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data_2),
    .ring_in_valid  (ring_valid_2),
    .ring_out_data  (ring_data_3),
    .ring_out_valid (ring_valid_3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
);

`ifdef DMP_LP
// Estimate macro clocks
wire est_clk2_0;
wire est_clk2_1;
wire est_clk2_2;

dmp_icg u_est_gate2_0 (
    .clk     (core_clk),
    .en      (est_ce_2[0]),
    .test_en (scan_en),
    .gclk    (est_clk2_0)
);

dmp_icg u_est_gate2_1 (
    .clk     (core_clk),
    .en      (est_ce_2[1]),
    .test_en (scan_en),
    .gclk    (est_clk2_1)
);

dmp_icg u_est_gate2_2 (
    .clk     (core_clk),
    .en      (est_ce_2[2]),
    .test_en (scan_en),
    .gclk    (est_clk2_2)
);

`endif
dmp_sram_256x128 u_est_mem2_0 (
`ifdef DMP_LP
    .clk   (est_clk2_0),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_2[0]),
    .we    (est_we_2),
    .addr  (est_addr_2),
    .wdata (est_wdata_2),
    .rdata (est_macro_rdata_2_0)
);

dmp_sram_256x128 u_est_mem2_1 (
`ifdef DMP_LP
    .clk   (est_clk2_1),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_2[1]),
    .we    (est_we_2),
    .addr  (est_addr_2),
    .wdata (est_wdata_2),
    .rdata (est_macro_rdata_2_1)
);

dmp_sram_256x128 u_est_mem2_2 (
`ifdef DMP_LP
    .clk   (est_clk2_2),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_2[2]),
    .we    (est_we_2),
    .addr  (est_addr_2),
    .wdata (est_wdata_2),
    .rdata (est_macro_rdata_2_2)
);

dmp_est_mux u_est_mux2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .est_ce        (est_ce_2),
    .est_we        (est_we_2),
    .macro_rdata_0 (est_macro_rdata_2_0),
    .macro_rdata_1 (est_macro_rdata_2_1),
    .macro_rdata_2 (est_macro_rdata_2_2),
    .est_rdata     (est_rdata_2)
);
// ----------------------------------------------------------------------------
// Partition 3
// ----------------------------------------------------------------------------
wire [79:0]  ps_data_3;
wire         ps_valid_3;
wire         ps_kind_3;
wire         ps_lost_3;
wire [7:0]   est_addr_3;
wire [2:0]   est_ce_3;
wire         est_we_3;
wire [127:0] est_wdata_3;
wire [127:0] est_rdata_3;
wire [127:0] est_macro_rdata_3_0;
wire [127:0] est_macro_rdata_3_1;
wire [127:0] est_macro_rdata_3_2;

dmp_part u_part3 (
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx3_data),
    .rx_valid       (rx3_valid),
    .rx_first       (rx3_first),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .part_id        (2'd3),
    .sched_go       (sched_go),
    .sched_mode     (sched_mode),
    .sched_bundle   (sched_bundle),
    .sched_pilot    (sched_pilot),
    .smp_ready      (smp_ready[3]),
    .smp_head       (smp_head[3]),
    .smp_slot       (smp_slot[19:15]),
    .smp_symbol     (smp_symbol[15:12]),
    .smp_aligned    (smp_aligned[3]),
    .ps_data        (ps_data_3),
    .ps_valid       (ps_valid_3),
    .ps_kind        (ps_kind_3),
    .ps_lost        (ps_lost_3),
    .est_addr       (est_addr_3),
    .est_ce         (est_ce_3),
    .est_we         (est_we_3),
    .est_wdata      (est_wdata_3),
    .est_rdata      (est_rdata_3),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data_3),
    .ring_in_valid  (ring_valid_3),
    .ring_out_data  (ring_data_4),
    .ring_out_valid (ring_valid_4),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
);

`ifdef DMP_LP
// Estimate macro clocks
wire est_clk3_0;
wire est_clk3_1;
wire est_clk3_2;

dmp_icg u_est_gate3_0 (
    .clk     (core_clk),
    .en      (est_ce_3[0]),
    .test_en (scan_en),
    .gclk    (est_clk3_0)
);

dmp_icg u_est_gate3_1 (
    .clk     (core_clk),
    .en      (est_ce_3[1]),
    .test_en (scan_en),
    .gclk    (est_clk3_1)
);

dmp_icg u_est_gate3_2 (
    .clk     (core_clk),
    .en      (est_ce_3[2]),
    .test_en (scan_en),
    .gclk    (est_clk3_2)
);

`endif
dmp_sram_256x128 u_est_mem3_0 (
`ifdef DMP_LP
    .clk   (est_clk3_0),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_3[0]),
    .we    (est_we_3),
    .addr  (est_addr_3),
    .wdata (est_wdata_3),
    .rdata (est_macro_rdata_3_0)
);

dmp_sram_256x128 u_est_mem3_1 (
`ifdef DMP_LP
    .clk   (est_clk3_1),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_3[1]),
    .we    (est_we_3),
    .addr  (est_addr_3),
    .wdata (est_wdata_3),
    .rdata (est_macro_rdata_3_1)
);

dmp_sram_256x128 u_est_mem3_2 (
`ifdef DMP_LP
    .clk   (est_clk3_2),
`else
    .clk   (core_clk),
`endif
    .ce    (est_ce_3[2]),
    .we    (est_we_3),
    .addr  (est_addr_3),
    .wdata (est_wdata_3),
    .rdata (est_macro_rdata_3_2)
);

dmp_est_mux u_est_mux3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .est_ce        (est_ce_3),
    .est_we        (est_we_3),
    .macro_rdata_0 (est_macro_rdata_3_0),
    .macro_rdata_1 (est_macro_rdata_3_1),
    .macro_rdata_2 (est_macro_rdata_3_2),
    .est_rdata     (est_rdata_3)
);

assign scan_out[39:32] = 8'd0;

// ----------------------------------------------------------------------------
// Descriptors and schedule
// ----------------------------------------------------------------------------
wire        desc_pending;
wire        desc_malformed;
wire        desc_late;
wire [7:0]  desc_ue_id;
wire [8:0]  desc_first_prb;
wire [8:0]  desc_end_prb;
wire [1:0]  desc_modulation;
wire        desc_two_layers;
wire [4:0]  desc_slot;
wire [3:0]  desc_dmrs_symbol;
wire [3:0]  desc_last_symbol;
wire [30:0] desc_c_init;
wire [15:0] desc_noise_var;
wire [7:0]  desc_llr_gain;
wire        desc_resolve;
wire [4:0]  free_entries;
wire        cur_valid;
wire [4:0]  cur_slot;
wire [3:0]  cur_symbol;

dmp_desc_in #(
    .CARRIER_PRB (CARRIER_PRB)
) u_desc_in (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .free_entries (free_entries),
    .cur_valid    (cur_valid),
    .cur_slot     (cur_slot),
    .cur_symbol   (cur_symbol),
    .pending      (desc_pending),
    .malformed    (desc_malformed),
    .late         (desc_late),
    .ue_id        (desc_ue_id),
    .first_prb    (desc_first_prb),
    .end_prb      (desc_end_prb),
    .modulation   (desc_modulation),
    .two_layers   (desc_two_layers),
    .slot         (desc_slot),
    .dmrs_symbol  (desc_dmrs_symbol),
    .last_symbol  (desc_last_symbol),
    .c_init       (desc_c_init),
    .noise_var    (desc_noise_var),
    .llr_gain     (desc_llr_gain),
    .resolve      (desc_resolve)
);

wire [4:0]  egress_used;
wire        egress_open;
wire        egress_reset;

wire        sum_valid;
wire        sum_kind;
wire        sum_lost;
wire        sum_mismatch;
wire [87:0] sum_data;

wire        mmse_valid;
wire [15:0] mmse_noise_var;
wire        mmse_two_layers;
wire [1:0]  mmse_modulation;
wire [7:0]  mmse_llr_gain;
wire [7:0]  mmse_bundle;

wire        eq_valid;
wire [7:0]  eq_bundle;
wire [53:0] eq_tag;

wire        loss_event;
wire        reject_event;
wire        late_event;
wire [4:0]  entries_in_use;
wire [3:0]  aligned;

dmp_sched #(
    .CARRIER_PRB (CARRIER_PRB),
    .MF_LANES    (MF_LANES)
) u_sched (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .desc_pending     (desc_pending),
    .desc_malformed   (desc_malformed),
    .desc_late        (desc_late),
    .desc_ue_id       (desc_ue_id),
    .desc_first_prb   (desc_first_prb),
    .desc_end_prb     (desc_end_prb),
    .desc_modulation  (desc_modulation),
    .desc_two_layers  (desc_two_layers),
    .desc_slot        (desc_slot),
    .desc_dmrs_symbol (desc_dmrs_symbol),
    .desc_last_symbol (desc_last_symbol),
    .desc_c_init      (desc_c_init),
    .desc_noise_var   (desc_noise_var),
    .desc_llr_gain    (desc_llr_gain),
    .desc_resolve     (desc_resolve),
    .free_entries     (free_entries),
    .cur_valid        (cur_valid),
    .cur_slot         (cur_slot),
    .cur_symbol       (cur_symbol),
    .smp_ready        (smp_ready),
    .smp_head         (smp_head),
    .smp_aligned      (smp_aligned),
    .smp_slot         (smp_slot),
    .smp_symbol       (smp_symbol),
    .sched_go         (sched_go),
    .sched_mode       (sched_mode),
    .sched_bundle     (sched_bundle),
    .sched_pilot      (sched_pilot),
    .egress_used      (egress_used),
    .egress_open      (egress_open),
    .egress_reset     (egress_reset),
    .sum_valid        (sum_valid),
    .sum_kind         (sum_kind),
    .sum_lost         (sum_lost),
    .sum_mismatch     (sum_mismatch),
    .mmse_valid       (mmse_valid),
    .mmse_noise_var   (mmse_noise_var),
    .mmse_two_layers  (mmse_two_layers),
    .mmse_modulation  (mmse_modulation),
    .mmse_llr_gain    (mmse_llr_gain),
    .mmse_bundle      (mmse_bundle),
    .eq_valid         (eq_valid),
    .eq_bundle        (eq_bundle),
    .eq_tag           (eq_tag),
    .loss_event       (loss_event),
    .reject_event     (reject_event),
    .late_event       (late_event),
    .entries_in_use   (entries_in_use),
    .aligned          (aligned)
);

wire [8:0] pkt_prb;

`ifdef DMP_LP
// Register file clock
// The file loads only on a ring access or a counted event. Its reset is
// synchronous, so the gate also opens in reset.
wire regs_load = ~core_rst_n_sync | reg_req | loss_event | reject_event | late_event;
wire regs_clk;

dmp_icg u_regs_gate (
    .clk     (core_clk),
    .en      (regs_load),
    .test_en (scan_en),
    .gclk    (regs_clk)
);

`endif
dmp_top_regs u_top_regs (
`ifdef DMP_LP
    .clk            (regs_clk),
`else
    .clk            (core_clk),
`endif
    .rst_n          (core_rst_n_sync),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .loss_event     (loss_event),
    .reject_event   (reject_event),
    .late_event     (late_event),
    .aligned        (aligned),
    .egress_reset   (~egress_open),
    .entries_in_use (entries_in_use),
    .pkt_prb        (pkt_prb)
);

// ----------------------------------------------------------------------------
// Sum, weights, equalizer and LLRs
// ----------------------------------------------------------------------------
// The sum carries no tag, because results meet their records at its output.
dmp_psum #(
    .TAG_W (1)
) u_psum (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .ps_data0     (ps_data_0),
    .ps_data1     (ps_data_1),
    .ps_data2     (ps_data_2),
    .ps_data3     (ps_data_3),
    .ps_valid0    (ps_valid_0),
    .ps_valid1    (ps_valid_1),
    .ps_valid2    (ps_valid_2),
    .ps_valid3    (ps_valid_3),
    .ps_kind0     (ps_kind_0),
    .ps_kind1     (ps_kind_1),
    .ps_kind2     (ps_kind_2),
    .ps_kind3     (ps_kind_3),
    .ps_lost0     (ps_lost_0),
    .ps_lost1     (ps_lost_1),
    .ps_lost2     (ps_lost_2),
    .ps_lost3     (ps_lost_3),
    .in_tag       (1'b0),
    .sum_valid    (sum_valid),
    .sum_kind     (sum_kind),
    .sum_lost     (sum_lost),
    .sum_mismatch (sum_mismatch),
    .sum_data     (sum_data),
    .sum_tag      ()
);

wire         weight_rd_ce;
wire [7:0]   weight_rd_addr;
wire [191:0] weight_rd_data;
wire         weight_wr_req;
wire [7:0]   weight_wr_addr;
wire [191:0] weight_wr_data;

// Weight macro port. A read of the equalizer always takes the port and a
// write waits, because the equalizer pipeline cannot stall.
wire       weight_wr_ack = ~weight_rd_ce;
wire       weight_ce     = weight_rd_ce | weight_wr_req;
wire       weight_we     = weight_wr_req & ~weight_rd_ce;
wire [7:0] weight_addr   = weight_rd_ce ? weight_rd_addr : weight_wr_addr;

dmp_mmse u_mmse (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .in_valid      (mmse_valid),
    .in_g          (sum_data),
    .in_nv         (mmse_noise_var),
    .in_two_layers (mmse_two_layers),
    .in_mod        (mmse_modulation),
    .in_gain       (mmse_llr_gain),
    .in_bundle     (mmse_bundle),
    .wr_req        (weight_wr_req),
    .wr_addr       (weight_wr_addr),
    .wr_data       (weight_wr_data),
    .wr_ack        (weight_wr_ack)
);

`ifdef DMP_LP
// Weight macro clocks
wire wgt_clk0;
wire wgt_clk1;
wire wgt_clk2;

dmp_icg u_wgt_gate0 (
    .clk     (core_clk),
    .en      (weight_ce),
    .test_en (scan_en),
    .gclk    (wgt_clk0)
);

dmp_icg u_wgt_gate1 (
    .clk     (core_clk),
    .en      (weight_ce),
    .test_en (scan_en),
    .gclk    (wgt_clk1)
);

dmp_icg u_wgt_gate2 (
    .clk     (core_clk),
    .en      (weight_ce),
    .test_en (scan_en),
    .gclk    (wgt_clk2)
);

`endif
dmp_sram_256x64 u_wgt_mem0 (
`ifdef DMP_LP
    .clk   (wgt_clk0),
`else
    .clk   (core_clk),
`endif
    .ce    (weight_ce),
    .we    (weight_we),
    .addr  (weight_addr),
    .wdata (weight_wr_data[63:0]),
    .rdata (weight_rd_data[63:0])
);

dmp_sram_256x64 u_wgt_mem1 (
`ifdef DMP_LP
    .clk   (wgt_clk1),
`else
    .clk   (core_clk),
`endif
    .ce    (weight_ce),
    .we    (weight_we),
    .addr  (weight_addr),
    .wdata (weight_wr_data[127:64]),
    .rdata (weight_rd_data[127:64])
);

dmp_sram_256x64 u_wgt_mem2 (
`ifdef DMP_LP
    .clk   (wgt_clk2),
`else
    .clk   (core_clk),
`endif
    .ce    (weight_ce),
    .we    (weight_we),
    .addr  (weight_addr),
    .wdata (weight_wr_data[191:128]),
    .rdata (weight_rd_data[191:128])
);

wire         eq_out_valid;
wire [1:0]   eq_out_component;
wire [15:0]  eq_out_u;
wire [47:0]  eq_out_scale;
wire [53:0]  eq_out_tag;

dmp_eq #(
    .TAG_W (54)
) u_eq (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .in_valid      (eq_valid),
    .in_z          (sum_data),
    .in_bundle     (eq_bundle),
    .in_tag        (eq_tag),
    .rd_ce         (weight_rd_ce),
    .rd_addr       (weight_rd_addr),
    .rd_data       (weight_rd_data),
    .out_valid     (eq_out_valid),
    .out_component (eq_out_component),
    .out_u         (eq_out_u),
    .out_scale     (eq_out_scale),
    .out_tag       (eq_out_tag)
);

wire        llr_valid;
wire [31:0] llr_0;
wire [31:0] llr_1;
wire [53:0] llr_tag;

dmp_llr #(
    .TAG_W (54)
) u_llr (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .in_valid      (eq_out_valid),
    .in_component  (eq_out_component),
    .in_u          (eq_out_u),
    .in_scale      (eq_out_scale),
    .in_mod        (eq_out_tag[1:0]),
    .in_two_layers (eq_out_tag[2]),
    .in_tag        (eq_out_tag),
    .out_valid     (llr_valid),
    .out_llr0      (llr_0),
    .out_llr1      (llr_1),
    .out_tag       (llr_tag)
);

// ----------------------------------------------------------------------------
// Packets and egress
// ----------------------------------------------------------------------------
wire        egress_wr_valid;
wire [73:0] egress_wr_data;

dmp_pktz u_pktz (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .in_valid      (llr_valid),
    .in_llr0       (llr_0),
    .in_llr1       (llr_1),
    .in_tag        (llr_tag),
    .pkt_prb       (pkt_prb),
    .wr_open       (egress_open),
    .fh_reset_seen (egress_reset),
    .wr_valid      (egress_wr_valid),
    .wr_data       (egress_wr_data)
);

dmp_egress_fifo u_egress_fifo (
    .core_clk       (core_clk),
    .core_rst_n_raw (core_rst_n),
    .fh_clk         (fh_clk_tree),
    .fh_rst_n_raw   (fh_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .wr_valid       (egress_wr_valid),
    .wr_data        (egress_wr_data),
    .wr_used        (egress_used),
    .wr_open        (egress_open),
    .fh_reset_seen  (egress_reset),
    .fh_tdata       (fh_tdata),
    .fh_tkeep       (fh_tkeep),
    .fh_tlast       (fh_tlast),
    .fh_tuser       (fh_tuser),
    .fh_tvalid      (fh_tvalid),
    .fh_tready      (fh_tready)
);

endmodule
