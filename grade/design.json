{
  "top": "amo_proxy",
  "files": [
    "build/grade/src/rtl/amo_pkg.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/reset_sync.sv",
    "build/grade/src/rtl/mem_64x256.sv",
    "build/grade/src/rtl/mem_256x64.sv",
    "build/grade/src/rtl/mem_256x32.sv",
    "build/grade/src/rtl/amo_alu.sv",
    "build/grade/src/rtl/amo_config.sv",
    "build/grade/src/rtl/amo_conflict.sv",
    "build/grade/src/rtl/amo_issue.sv",
    "build/grade/src/rtl/amo_ingress.sv",
    "build/grade/src/rtl/amo_completion.sv",
    "build/grade/src/rtl/amo_proxy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "amo_proxy_tb",
    "files": [
      "build/grade/src/tb/amo_ref.sv",
      "build/grade/src/tb/amo_proxy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=hotline",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=latency_sweep",
      "+test=bank_burst",
      "+test=counter_fill",
      "+test=credit_trickle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade/src/tb/amo_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/amo_proxy_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_atomic",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
