{
  "top": "amo_proxy",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/mem_64x256.sv",
    "rtl/mem_256x64.sv",
    "rtl/mem_256x32.sv",
    "rtl/amo_alu.sv",
    "rtl/amo_config.sv",
    "rtl/amo_conflict.sv",
    "rtl/amo_issue.sv",
    "rtl/amo_ingress.sv",
    "rtl/amo_completion.sv",
    "rtl/amo_proxy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/amo_ref.sv",
      "tb/amo_proxy_tb.sv"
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
  "model": "tb/amo_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/amo_proxy_func.sdc"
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
