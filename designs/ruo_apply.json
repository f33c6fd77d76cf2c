{
  "top": "ruo_apply",
  "files": [
    "rtl/ruo_pkg.sv",
    "rtl/ruo_clock_gate.sv",
    "rtl/ruo_fp32_add.sv",
    "rtl/ruo_fp32_minmax.sv",
    "rtl/ruo_reduce_alu.sv",
    "rtl/ruo_kdt.sv",
    "rtl/ruo_lane_buffer.sv",
    "rtl/ruo_window.sv",
    "rtl/ruo_egress.sv",
    "rtl/ruo_apply_lane.sv",
    "rtl/ruo_apply.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ruo_apply_tb",
    "files": [
      "tb/ruo_apply_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=window",
      "+test=hot",
      "+test=credit_loop",
      "+test=backpressure",
      "+test=descriptor",
      "+test=corners",
      "+test=reset",
      "+test=unsigned_min +seed=1",
      "+test=unsigned_min +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ruo_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ruo_apply/config.mk",
    "sdc": [
      "constraints/ruo_apply.sdc"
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