{
  "top": "dmp_top",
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
    "rtl/dmp_part.v",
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
    "rtl/dmp_top.v"
  ],
  "inc": [],
  "defines": [
    "DMP_C60"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n",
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
      "tb/dmp_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DMP_C60"
    ],
    "data": [
      "tests/cases/c60"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=pkt1 +seed=6",
      "+test=skew80 +seed=4",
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
  "macros": [
    "dmp_part",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmp_top_c60.func.sdc"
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
