{
  "top": "igs_est",
  "files": [
    "rtl/igs_est.v",
    "rtl/igs_est_power.v",
    "rtl/igs_est_readout.v",
    "rtl/igs_est_math.v",
    "rtl/igs_est_log.v",
    "rtl/igs_est_report.v",
    "rtl/igs_accum.v",
    "rtl/igs_sram_256x64.v",
    "rtl/igs_sram_256x128.v",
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
    "top": "est_tb",
    "files": [
      "tests/extra/est_tb.sv"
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
      "+test=windows +seed=1",
      "+test=short +seed=2",
      "+test=full +seed=3",
      "+test=windows +seed=4",
      "+test=free +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/igs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/igs_est/config.mk",
    "sdc": [
      "constraints/igs_est.sdc"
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
