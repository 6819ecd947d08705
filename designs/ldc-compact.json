{
  "top": "ldc",
  "files": [
    "rtl/ldc_pkg.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_sync.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_sram.sv",
    "rtl/ldc_mult.sv",
    "rtl/ldc_regs.sv",
    "rtl/ldc_writer.sv",
    "rtl/ldc_poly.sv",
    "rtl/ldc_coord.sv",
    "rtl/ldc_sched.sv",
    "rtl/ldc_linebuf.sv",
    "rtl/ldc_select.sv",
    "rtl/ldc_interp.sv",
    "rtl/ldc_out.sv",
    "rtl/ldc_tbus.sv",
    "rtl/ldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldc_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=worst",
      "+test=shared",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backtoback",
      "+test=midframe",
      "+test=identity",
      "+test=clamp",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=tbus",
      "+test=lateral"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ldc_func.sdc"
    ]
  },
  "goal": {
    "figure": "worst_row_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Barrel distortion correction jointly with color demosaicking",
      "Non-linear spatial warping of endoscopic images"
    ]
  }
}
