{
  "top": "aex_top",
  "files": [
    "rtl/aex_pkg.sv",
    "rtl/common/*.sv",
    "rtl/agent/*.sv",
    "rtl/checker/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aex_tb",
    "files": [
      "tb/cells/*.sv",
      "macros/*.sv",
      "tb/aex_tb_pkg.sv",
      "tb/aex_tb_fabric.sv",
      "tb/aex_tb_scoreboard.sv",
      "tb/aex_tb_trace_monitor.sv",
      "tb/aex_tb_ahb_master.sv",
      "tb/aex_tb_watchdog.sv",
      "tb/aex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "model/aex_model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "aex_agent",
    "aex_checker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aex_top/config.mk",
    "sdc": [
      "constraints/aex_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomics_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
