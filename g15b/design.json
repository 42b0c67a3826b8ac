{
  "top": "fft_engine",
  "files": [
    "build/eco3/src/rtl/fft_pkg.sv",
    "build/eco3/src/rtl/fft_bank_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/twiddle_rom.sv",
    "build/eco3/src/rtl/round_sat.sv",
    "build/eco3/src/rtl/cmul.sv",
    "build/eco3/src/rtl/bfly_r2.sv",
    "build/eco3/src/rtl/bfly_r3.sv",
    "build/eco3/src/rtl/bfly_r5.sv",
    "build/eco3/src/rtl/fft_lane.sv",
    "build/eco3/src/rtl/sram_bank.sv",
    "build/eco3/src/rtl/xbar_rd.sv",
    "build/eco3/src/rtl/xbar_wr.sv",
    "build/eco3/src/rtl/addr_gen.sv",
    "build/eco3/src/rtl/line_in.sv",
    "build/eco3/src/rtl/line_out.sv",
    "build/eco3/src/rtl/sequencer.sv",
    "build/eco3/src/rtl/reg_port.sv",
    "build/eco3/src/rtl/fft_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fft_engine_tb",
    "files": [
      "build/eco3/src/tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases",
      "+test=batch64 +cases=build/eco3/src/tests/cases",
      "+test=idle +cases=build/eco3/src/tests/cases",
      "+test=halfrate +cases=build/eco3/src/tests/cases",
      "+test=lengths +cases=build/eco3/src/tests/cases",
      "+test=odd +cases=build/eco3/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco3/src/tests/cases",
      "+test=saturation +cases=build/eco3/src/tests/cases",
      "+test=regport +cases=build/eco3/src/tests/cases",
      "+test=resets +cases=build/eco3/src/tests/cases",
      "+test=crossing +cases=build/eco3/src/tests/cases",
      "+test=wrap +count_wrap +cases=build/eco3/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/fft_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": [
      "flow/settings.tcl",
      "g15/flow/settings.tcl",
      "g15b/flow/settings.tcl"
    ],
    "sdc": [
      "g15/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch60_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
