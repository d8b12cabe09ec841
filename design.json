{
  "top": "harbor_eq",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_mbist_collar.sv",
    "rtl/eq_sram_1p.sv",
    "rtl/eq_sram_2p.sv",
    "rtl/eq_ingress.sv",
    "rtl/eq_buffer.sv",
    "rtl/eq_estimator.sv",
    "rtl/eq_solver_pkg.sv",
    "rtl/eq_rsqrt.sv",
    "rtl/eq_solver_tree.sv",
    "rtl/eq_solver_lane.sv",
    "rtl/eq_solver_crossbar.sv",
    "rtl/eq_solver_control.sv",
    "rtl/eq_solver_load.sv",
    "rtl/eq_solver_scale.sv",
    "rtl/eq_solver.sv",
    "rtl/eq_fir_multiply.sv",
    "rtl/eq_fir_lane.sv",
    "rtl/eq_fir_output.sv",
    "rtl/eq_fir.sv",
    "rtl/eq_sequencer.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_reg_port.sv",
    "rtl/eq_mbist.sv",
    "rtl/harbor_eq.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "reg_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harbor_eq_tb",
    "files": [
      "tb/harbor_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stall",
      "+test=short",
      "+test=bist",
      "+test=high_snr",
      "+test=edge",
      "+test=registers",
      "+test=flush",
      "+test=backpressure",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/harbor_eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
