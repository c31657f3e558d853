{
  "top": "dmp_part",
  "files": [
    "rtl/dmp_booth_enc.v",
    "rtl/dmp_booth_pp.v",
    "rtl/dmp_clk_mux.v",
    "rtl/dmp_cmul.v",
    "rtl/dmp_csa42.v",
    "rtl/dmp_csa_tree.v",
    "rtl/dmp_dmrs_est.v",
    "rtl/dmp_est_port.v",
    "rtl/dmp_go_seq.v",
    "rtl/dmp_icg.v",
    "rtl/dmp_ingress_fifo.v",
    "rtl/dmp_mf.v",
    "rtl/dmp_mf_lane.v",
    "rtl/dmp_part_regs.v",
    "rtl/dmp_ps_port.v",
    "rtl/dmp_ring_node.v",
    "rtl/dmp_sync_bit.v",
    "rtl/dmp_sync_reset.v",
    "rtl/dmp_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "rx_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmp_top_tb",
    "files": [
      "rtl/dmp_desc_in.v",
      "rtl/dmp_egress_fifo.v",
      "rtl/dmp_eq.v",
      "rtl/dmp_est_mux.v",
      "rtl/dmp_llr.v",
      "rtl/dmp_llr_quant.v",
      "rtl/dmp_mmse.v",
      "rtl/dmp_mmse_mul.v",
      "rtl/dmp_normalize.v",
      "rtl/dmp_pilot_gen.v",
      "rtl/dmp_pktz.v",
      "rtl/dmp_psum.v",
      "rtl/dmp_recip.v",
      "rtl/dmp_sched.v",
      "rtl/dmp_sram_256x128.v",
      "rtl/dmp_sram_256x64.v",
      "rtl/dmp_top_regs.v",
      "rtl/dmp_top.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/dmp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=pkt1 +seed=6",
      "+test=skew40 +seed=4",
      "+test=stall +seed=5",
      "+test=skew8 +seed=3",
      "+test=reset_core +seed=7",
      "+test=reset_fh_ring +seed=9",
      "+test=reset_rx +seed=8",
      "+test=mixed +seed=2",
      "+test=corners +seed=11",
      "+test=drop +seed=12",
      "+test=reset_sweep +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=workload +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dmp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmp_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mre_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
