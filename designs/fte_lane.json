{
  "top": "fte_lane",
  "files": [
    "rtl/fte_sync.sv",
    "rtl/fte_reset_sync.sv",
    "rtl/fte_clock_gate.sv",
    "rtl/fte_sram_512x64.sv",
    "rtl/fte_sram_256x32.sv",
    "rtl/fte_sram_512x16.sv",
    "rtl/fte_mbist.sv",
    "rtl/fte_lane_in.sv",
    "rtl/fte_lane_fit.sv",
    "rtl/fte_lane_div.sv",
    "rtl/fte_lane_ctrl.sv",
    "rtl/fte_lane_cfg.sv",
    "rtl/fte_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fte_lane_tb",
    "files": [
      "tb/fte_model_pkg.sv",
      "tb/fte_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=config",
      "+test=stream",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=limits",
      "+test=fullscale",
      "+test=backpressure",
      "+test=reset",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fte_lane/setup.tcl",
    "sdc": [
      "constraints/fte_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
