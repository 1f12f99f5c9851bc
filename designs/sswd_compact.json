{
  "top": "sswd",
  "files": [
    "build/id-source/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 0.852,
      "target_ns": 0.852
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "bench": {
    "top": "sswd_tb",
    "files": [
      "build/id-source/compact/tb/sswd_tb.sv"
    ],
    "inc": [
      "build/id-source/compact/tb"
    ],
    "data": [
      "build/id-source/compact/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_core",
      "+test=rst_bus",
      "+test=rst_both +verilator+rand+reset+2 +verilator+seed+4",
      "+test=ready",
      "+test=bad_frames",
      "+test=sweeps",
      "+test=unreleased",
      "+test=config",
      "+test=id",
      "+test=log_swap",
      "+test=rst_read"
    ],
    "defines": [
      "SSWD_REVISION=50"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/id-source/compact/model/sswd_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_record_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "SSWD_REVISION=50"
  ]
}
