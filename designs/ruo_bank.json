{
  "top": "ruo_bank",
  "files": [
    "rtl/ruo_pkg.sv",
    "rtl/ruo_clock_gate.sv",
    "rtl/ruo_sram.sv",
    "rtl/ruo_collar.sv",
    "rtl/ruo_bank_bist.sv",
    "rtl/ruo_bank_enqueue.sv",
    "rtl/ruo_bank_pointers.sv",
    "rtl/ruo_bank_arbiter.sv",
    "rtl/ruo_bank_drain.sv",
    "rtl/ruo_bank.sv"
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
    "top": "ruo_bank_tb",
    "files": [
      "tb/ruo_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=credits",
      "+test=full_rate",
      "+test=conflict",
      "+test=age",
      "+test=low_water",
      "+test=bist",
      "+test=reset",
      "+test=buckets",
      "+test=age_bound"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ruo_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ruo_bank/config.mk",
    "sdc": [
      "constraints/ruo_bank.sdc"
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