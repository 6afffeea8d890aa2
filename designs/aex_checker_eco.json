{
  "top": "aex_checker",
  "files": [
    "build/patched/tree/rtl/aex_pkg.sv",
    "build/patched/tree/rtl/common/*.sv",
    "build/patched/tree/rtl/checker/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aex_tb",
    "files": [
      "build/patched/tree/rtl/agent/*.sv",
      "build/patched/tree/rtl/top/*.sv",
      "build/patched/tree/tb/cells/*.sv",
      "macros/*.sv",
      "build/patched/tree/tb/aex_tb_pkg.sv",
      "build/patched/tree/tb/aex_tb_fabric.sv",
      "build/patched/tree/tb/aex_tb_scoreboard.sv",
      "build/patched/tree/tb/aex_tb_trace_monitor.sv",
      "build/patched/tree/tb/aex_tb_ahb_master.sv",
      "build/patched/tree/tb/aex_tb_watchdog.sv",
      "build/patched/tree/tb/aex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_checker",
    "plusargs": [
      "+test=operations",
      "+test=contention",
      "+test=workload",
      "+test=faults",
      "+test=trace",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=core_sweep",
      "+test=both_resets",
      "+test=review",
      "+test=stress",
      "+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/patched/tree/model/aex_model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aex_checker/config.mk",
    "sdc": [
      "constraints/aex_checker.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
