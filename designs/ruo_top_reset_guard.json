{
  "top": "ruo_top",
  "files": [
    "build/eco_reset_guard/src/rtl/ruo_pkg.sv",
    "build/eco_reset_guard/src/rtl/ruo_clock_gate.sv",
    "build/eco_reset_guard/src/rtl/ruo_sram.sv",
    "build/eco_reset_guard/src/rtl/ruo_collar.sv",
    "build/eco_reset_guard/src/rtl/ruo_bank_bist.sv",
    "build/eco_reset_guard/src/rtl/ruo_bank_enqueue.sv",
    "build/eco_reset_guard/src/rtl/ruo_bank_pointers.sv",
    "build/eco_reset_guard/src/rtl/ruo_bank_arbiter.sv",
    "build/eco_reset_guard/src/rtl/ruo_bank_drain.sv",
    "build/eco_reset_guard/src/rtl/ruo_bank.sv",
    "build/eco_reset_guard/src/rtl/ruo_fp32_add.sv",
    "build/eco_reset_guard/src/rtl/ruo_fp32_minmax.sv",
    "build/eco_reset_guard/src/rtl/ruo_reduce_alu.sv",
    "build/eco_reset_guard/src/rtl/ruo_kdt.sv",
    "build/eco_reset_guard/src/rtl/ruo_lane_buffer.sv",
    "build/eco_reset_guard/src/rtl/ruo_window.sv",
    "build/eco_reset_guard/src/rtl/ruo_egress.sv",
    "build/eco_reset_guard/src/rtl/ruo_apply_lane.sv",
    "build/eco_reset_guard/src/rtl/ruo_apply.sv",
    "build/eco_reset_guard/src/rtl/ruo_sync.sv",
    "build/eco_reset_guard/src/rtl/ruo_reset_sync.sv",
    "build/eco_reset_guard/src/rtl/ruo_clock_divider.sv",
    "build/eco_reset_guard/src/rtl/ruo_hash.sv",
    "build/eco_reset_guard/src/rtl/ruo_ingress.sv",
    "build/eco_reset_guard/src/rtl/ruo_core_config.sv",
    "build/eco_reset_guard/src/rtl/ruo_idle_monitor.sv",
    "build/eco_reset_guard/src/rtl/ruo_event_counter.sv",
    "build/eco_reset_guard/src/rtl/ruo_counters.sv",
    "build/eco_reset_guard/src/rtl/ruo_mbist_seq.sv",
    "build/eco_reset_guard/src/rtl/ruo_axi_slave.sv",
    "build/eco_reset_guard/src/rtl/ruo_regs.sv",
    "build/eco_reset_guard/src/rtl/ruo_top.sv"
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
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ruo_tb",
    "files": [
      "build/eco_reset_guard/src/tb/ruo_ref_pkg.sv",
      "build/eco_reset_guard/src/tb/ruo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=mbist",
      "+test=descriptor",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets +seed=3",
      "+test=backpressure +seed=5",
      "+test=aged",
      "+test=sweep",
      "+test=errors",
      "+test=mbist_fault +sram_fault=0.0:sa0:64:0,0.3:sa1:70:3,0.6:cfin:72:9:110:44,1.1:sa0:127:0,1.2:sa1:127:63,1.4:cfid0:99:63:64:1,1.7:cfin:100:17:90:5,2.0:sa0:88:21,2.3:cfid1:65:40:120:2,2.5:cfid1:120:7:121:7,2.6:sa1:96:33,3.1:sa1:64:62,3.2:sa0:105:50,3.4:sa0:80:12,3.5:cfid0:126:8:77:8,3.7:cfin:91:30:92:31 +expect_mbist_fail=b6699649"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_reset_guard/src/model/ruo_model.py",
  "macros": [
    "fakeregfile_128x64",
    "ruo_bank",
    "ruo_apply"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ruo_top/config.mk",
    "sdc": [
      "constraints/ruo_top.sdc"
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
