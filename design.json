{
  "top": "tubeworm_mma",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "grst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "prst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tubeworm_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loada_mma",
      "+test=drain_phases",
      "+test=ordering",
      "+test=greset",
      "+test=apb",
      "+test=preset",
      "+test=passthrough",
      "+test=errors",
      "+test=numerics",
      "+test=lsu",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tubeworm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "mma_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tubeworm_mma/config.mk",
    "sdc": [
      "constraints/tubeworm_mma.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
