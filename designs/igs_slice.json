{
  "top": "igs_slice",
  "files": [
    "rtl/igs_slice.v",
    "rtl/igs_slice_lane.v",
    "rtl/igs_accum.v",
    "rtl/igs_sram_256x64.v",
    "rtl/igs_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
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
    "sync": true
  },
  "bench": {
    "top": "slice_tb",
    "files": [
      "tests/extra/slice_tb.sv"
    ],
    "inc": [
      "rtl",
      "tests/extra"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=short +seed=2",
      "+test=short +seed=3",
      "+test=full +seed=4",
      "+test=free +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/igs_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/igs_slice/config.mk",
    "sdc": [
      "constraints/igs_slice.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
