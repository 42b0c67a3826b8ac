{
  "top": "fft_engine",
  "files": [
    "build/eco1/src/rtl/fft_pkg.sv",
    "build/eco1/src/rtl/fft_bank_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/twiddle_rom.sv",
    "build/eco1/src/rtl/round_sat.sv",
    "build/eco1/src/rtl/cmul.sv",
    "build/eco1/src/rtl/bfly_r2.sv",
    "build/eco1/src/rtl/bfly_r3.sv",
    "build/eco1/src/rtl/bfly_r5.sv",
    "build/eco1/src/rtl/fft_lane.sv",
    "build/eco1/src/rtl/sram_bank.sv",
    "build/eco1/src/rtl/xbar_rd.sv",
    "build/eco1/src/rtl/xbar_wr.sv",
    "build/eco1/src/rtl/addr_gen.sv",
    "build/eco1/src/rtl/line_in.sv",
    "build/eco1/src/rtl/line_out.sv",
    "build/eco1/src/rtl/sequencer.sv",
    "build/eco1/src/rtl/reg_port.sv",
    "build/eco1/src/rtl/fft_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
      "build/eco1/src/tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=batch64 +cases=build/eco1/src/tests/cases",
      "+test=idle +cases=build/eco1/src/tests/cases",
      "+test=halfrate +cases=build/eco1/src/tests/cases",
      "+test=lengths +cases=build/eco1/src/tests/cases",
      "+test=odd +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco1/src/tests/cases",
      "+test=saturation +cases=build/eco1/src/tests/cases",
      "+test=regport +cases=build/eco1/src/tests/cases",
      "+test=resets +cases=build/eco1/src/tests/cases",
      "+test=crossing +cases=build/eco1/src/tests/cases",
      "+test=wrap +count_wrap +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/fft_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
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
