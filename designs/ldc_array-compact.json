{
  "top": "ldc_array",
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
    "rtl/ldc.sv",
    "rtl/ldc_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk_0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "pclk_1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "pclk_2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "pclk_3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n_0",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldc_array_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/ldc_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=array",
      "+test=array +case=random1",
      "+test=array +case=random2",
      "+test=array +case=clamp",
      "+test=registers +case=unprobed",
      "+test=array +case=midframe +ready0=40 +ready3=100",
      "+test=array +case=single",
      "+test=status +case=single",
      "+test=array +case=booth",
      "+test=commit +case=single"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "fakeram7_256x256",
    "ldc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ldc_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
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
