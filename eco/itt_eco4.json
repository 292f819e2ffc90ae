{
  "top": "itt",
  "files": [
    "build/eco4/src/rtl/itt_clock_gate.sv",
    "build/eco4/src/rtl/itt_reset_sync.sv",
    "build/eco4/src/rtl/itt_bg_ram.sv",
    "build/eco4/src/rtl/itt_traj_ram.sv",
    "build/eco4/src/rtl/itt_gain_mul.sv",
    "build/eco4/src/rtl/itt_lane_update.sv",
    "build/eco4/src/rtl/itt_lane.sv",
    "build/eco4/src/rtl/itt_slice.sv",
    "build/eco4/src/rtl/itt_bg_store.sv",
    "build/eco4/src/rtl/itt_datapath.sv",
    "build/eco4/src/rtl/itt_divider.sv",
    "build/eco4/src/rtl/itt_traj_store.sv",
    "build/eco4/src/rtl/itt_tracker.sv",
    "build/eco4/src/rtl/itt_turn_ctrl.sv",
    "build/eco4/src/rtl/itt_regs.sv",
    "build/eco4/src/rtl/itt_axi_slave.sv",
    "build/eco4/src/rtl/itt.sv"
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
      "build/eco4/src/tb/itt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=tracker",
      "+test=markers",
      "+test=store",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=slip",
      "+test=slipfreeze",
      "+test=gap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/itt_model.py",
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
