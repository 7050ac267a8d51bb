{
  "top": "vpc_slice",
  "files": [
    "rtl/vpc_sync.sv",
    "rtl/vpc_reset_sync.sv",
    "rtl/kit/sky130/vpc_clock_gate.sv",
    "rtl/kit/sky130/vpc_coef_ram.sv",
    "rtl/kit/sky130/vpc_revision.sv",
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
      "+test=ahb",
      "+test=waiting_beat"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sky130/config.mk",
    "sdc": [
      "constraints/vpc_slice.func.sdc"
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
