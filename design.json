{
  "top": "ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe.sv",
    "rtl/ofe_align.sv",
    "rtl/ofe_bank.sv",
    "rtl/ofe_bist.sv",
    "rtl/ofe_bist_band.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_datapath.sv",
    "rtl/ofe_divider.sv",
    "rtl/ofe_dp_csa_tree.sv",
    "rtl/ofe_dp_divider_step.sv",
    "rtl/ofe_dp_gradient_row.sv",
    "rtl/ofe_dp_round.sv",
    "rtl/ofe_dp_square_lane.sv",
    "rtl/ofe_fifo.sv",
    "rtl/ofe_gradient.sv",
    "rtl/ofe_hazard.sv",
    "rtl/ofe_input.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_lanes.sv",
    "rtl/ofe_output.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe_reset_pipe.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_scrubber.sv",
    "rtl/ofe_solver.sv",
    "rtl/ofe_sram.sv",
    "rtl/ofe_sweep.sv",
    "rtl/ofe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.4,
      "target_ns": 17.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clustered",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_clear",
      "+test=borders",
      "+test=aging",
      "+test=scrub",
      "+test=bist",
      "+test=translation",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ofe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Custom Processor Design for Efficient, yet Flexible Lucas-Kanade Optical Flow"
    ]
  }
}
