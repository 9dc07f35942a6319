{
  "top": "fte_top",
  "files": [
    "rtl/fte_sync.sv",
    "rtl/fte_reset_sync.sv",
    "rtl/fte_clock_gate.sv",
    "rtl/fte_clock_mux.sv",
    "rtl/fte_sram_512x32.sv",
    "rtl/fte_sram_256x64.sv",
    "rtl/fte_sram_512x64.sv",
    "rtl/fte_sram_256x32.sv",
    "rtl/fte_sram_512x16.sv",
    "rtl/fte_mbist.sv",
    "rtl/fte_lane_in.sv",
    "rtl/fte_lane_fit.sv",
    "rtl/fte_lane_div.sv",
    "rtl/fte_lane_ctrl.sv",
    "rtl/fte_lane_cfg.sv",
    "rtl/fte_lane.sv",
    "rtl/fte_spec_in.sv",
    "rtl/fte_resampler.sv",
    "rtl/fte_xform.sv",
    "rtl/fte_peak.sv",
    "rtl/fte_dispatch.sv",
    "rtl/fte_collect.sv",
    "rtl/fte_ring_node.sv",
    "rtl/fte_regs.sv",
    "rtl/fte_tap.sv",
    "rtl/fte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fte_top_tb",
    "files": [
      "tb/fte_model_pkg.sv",
      "tb/fte_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=reset_minimum +seed=1",
      "+test=reset_minimum +seed=2",
      "+test=reset_crossing",
      "+test=ring_reset_run",
      "+test=tap",
      "+test=errors",
      "+test=mbist_fault +fault_memory=1 +sram_fault=g_memory[0]. +sram_fault_bit=40",
      "+test=mbist_fault +fault_memory=7 +sram_couple=u_lane1.u_model. +sram_couple_bit=3 +sram_aggressor=500 +sram_victim=499",
      "+test=mbist_fault +fault_memory=4 +sram_fault=u_lane0.u_trig. +sram_fault_bit=21"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "fte_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fte_top/setup.tcl",
    "sdc": [
      "constraints/fte_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_column",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
