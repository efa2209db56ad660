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
    "top": "igs_tb",
    "files": [
      "rtl/igs_apb_bridge.v",
      "rtl/igs_est.v",
      "rtl/igs_est_log.v",
      "rtl/igs_est_math.v",
      "rtl/igs_est_power.v",
      "rtl/igs_est_readout.v",
      "rtl/igs_est_report.v",
      "rtl/igs_flag_copy.v",
      "rtl/igs_input.v",
      "rtl/igs_regs.v",
      "rtl/igs_reset_sync.v",
      "rtl/igs_seq.v",
      "rtl/igs_sram_256x128.v",
      "rtl/igs_sync.v",
      "rtl/igs_top.v",
      "rtl/igs_zc_gen.v",
      "rtl/igs_zc_sin.v",
      "tb/igs_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice_0",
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
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
