{
  "top": "vpc_slice",
  "files": [
    "rtl/vpc_sync.sv",
    "rtl/vpc_reset_sync.sv",
    "rtl/kit/ihp/vpc_clock_gate.sv",
    "rtl/kit/ihp/vpc_coef_ram.sv",
    "rtl/kit/ihp/vpc_revision.sv",
    "rtl/vpc_lms.sv",
    "rtl/vpc_lane.sv",
    "rtl/vpc_ingress.sv",
    "rtl/vpc_update.sv",
    "rtl/vpc_egress.sv",
    "rtl/vpc_regs.sv",
    "rtl/vpc_cdc.sv",
    "rtl/vpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpc_slice_tb",
    "files": [
      "tb/vpc_tb_pkg.sv",
      "tb/vpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=stall",
      "+test=range",
      "+test=indirect",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=config",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/vpc_slice_ihp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
