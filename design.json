{
  "top": "lse",
  "files": [
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeram7_64x256.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lse_tb",
    "files": [
      "model/lse_model_pkg.sv",
      "tb/lse_tb_pkg.sv",
      "tb/lse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=budgets",
      "+test=base_size",
      "+test=alternate",
      "+test=backpressure",
      "+test=framing",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lse_func.sdc",
      "constraints/lse_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
