{
  "top": "igs_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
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
  "bench": {
    "top": "igs_tb",
    "files": [
      "tb/igs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_symbols",
      "+test=stalls",
      "+test=long_window",
      "+test=window_edges",
      "+test=saturation",
      "+test=strobes",
      "+test=zc_lengths",
      "+test=drops",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/igs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "igs_slice",
    "igs_est"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/igs_top/config.mk",
    "sdc": [
      "constraints/igs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}