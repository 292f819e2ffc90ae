{
  "top": "itt",
  "files": [
    "rtl/itt_clock_gate.sv",
    "rtl/itt_reset_sync.sv",
    "rtl/itt_bg_ram.sv",
    "rtl/itt_traj_ram.sv",
    "rtl/itt_gain_mul.sv",
    "rtl/itt_lane_update.sv",
    "rtl/itt_lane.sv",
    "rtl/itt_slice.sv",
    "rtl/itt_bg_store.sv",
    "rtl/itt_datapath.sv",
    "rtl/itt_divider.sv",
    "rtl/itt_traj_store.sv",
    "rtl/itt_tracker.sv",
    "rtl/itt_turn_ctrl.sv",
    "rtl/itt_regs.sv",
    "rtl/itt_axi_slave.sv",
    "rtl/itt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.525,
      "target_ns": 8.525
    },
    {
      "port": "axi_clk",
      "period_ns": 17.05,
      "target_ns": 17.05
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itt_tb",
    "files": [
      "tb/itt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=tracker",
      "+test=markers",
      "+test=store",
      "+test=reset_traffic",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itt_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/*.tcl",
    "sdc": [
      "constraints/itt_func.sdc",
      "constraints/itt_shift.sdc"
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
