{
  "top": "akita_cca",
  "files": [
    "rtl/cca_pkg.sv",
    "rtl/cca_sync.sv",
    "rtl/cca_reset_sync.sv",
    "rtl/cca_clock_gate.sv",
    "rtl/cca_sram.sv",
    "rtl/cca_carry_save.sv",
    "rtl/cca_multiplier.sv",
    "rtl/cca_est_adder.sv",
    "rtl/cca_est_compare.sv",
    "rtl/cca_est_csa_tree.sv",
    "rtl/cca_est_multiplier.sv",
    "rtl/cca_divider.sv",
    "rtl/cca_est_lane.sv",
    "rtl/cca_estimator.sv",
    "rtl/cca_pwm_group.sv",
    "rtl/cca_pwm.sv",
    "rtl/cca_hall_pass.sv",
    "rtl/cca_apb.sv",
    "rtl/cca_regs.sv",
    "rtl/cca_sample_input.sv",
    "rtl/cca_reciprocal.sv",
    "rtl/cca_reference_input.sv",
    "rtl/cca_sequencer.sv",
    "rtl/cca_loop.sv",
    "rtl/akita_cca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "akita_cca_tb",
    "files": [
      "model/cca_model_pkg.sv",
      "tb/akita_cca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=streams",
      "+test=apb",
      "+test=pwm",
      "+test=extremes",
      "+test=references",
      "+test=rowload",
      "+test=estimator",
      "+test=regressor",
      "+test=deadtime",
      "+test=deadtime_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cca_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/akita_cca/setup.tcl",
    "sdc": [
      "constraints/akita_cca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_latency_cycles",
    "claimed": 142
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
