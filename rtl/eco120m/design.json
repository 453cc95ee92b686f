{
  "top": "pcp_top",
  "files": [
    "rtl/pcp_axi.sv",
    "rtl/eco120b/pcp_cal.sv",
    "rtl/pcp_clock_gate.sv",
    "rtl/pcp_input.sv",
    "rtl/eco120m/pcp_lane.sv",
    "rtl/pcp_lane_ln_table.sv",
    "rtl/pcp_output.sv",
    "rtl/pcp_pileup.sv",
    "rtl/pcp_pileup_exp.sv",
    "rtl/eco120m/pcp_regs.sv",
    "rtl/pcp_reset_sync.sv",
    "rtl/pcp_slot.sv",
    "rtl/pcp_sram_512x64.sv",
    "rtl/pcp_sram_64x64.sv",
    "rtl/eco120m/pcp_top.sv",
    "rtl/pcp_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 16.667,
      "target_ns": 16.667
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
    "top": "pcp_tb",
    "files": [
      "tb/pcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=flagged_workload",
      "+test=backpressure +case=flagged_workload +seed=2",
      "+test=gapped +case=flagged_all +seed=3",
      "+test=run_clear +case=flagged_workload",
      "+test=cal_readback",
      "+test=framing +case=flagged_framing",
      "+test=core_reset +case=flagged_workload +after=flagged_identity",
      "+test=axi_reset +case=flagged_workload",
      "+test=extremes +case=flagged_extremes",
      "+test=registers",
      "+test=backpressure +case=flagged_framing +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcp_func.sdc",
      "constraints/pcp_shift.sdc",
      "constraints/pcp_interfaces.sdc"
    ]
  },
  "goal": {
    "figure": "bench_view_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a hardware acceleration engine for image binarization, section 3.1"
    ]
  }
}
