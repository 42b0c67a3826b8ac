{
  "top": "fft_engine",
  "files": [
    "rtl/fft_pkg.sv",
    "rtl/fft_bank_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/twiddle_rom.sv",
    "rtl/round_sat.sv",
    "rtl/cmul.sv",
    "rtl/bfly_r2.sv",
    "rtl/bfly_r3.sv",
    "rtl/bfly_r5.sv",
    "rtl/fft_lane.sv",
    "rtl/sram_bank.sv",
    "rtl/xbar_rd.sv",
    "rtl/xbar_wr.sv",
    "rtl/addr_gen.sv",
    "rtl/line_in.sv",
    "rtl/line_out.sv",
    "rtl/sequencer.sv",
    "rtl/reg_port.sv",
    "rtl/fft_engine.sv"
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
      "tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=batch64",
      "+test=idle",
      "+test=halfrate",
      "+test=lengths",
      "+test=odd",
      "+test=backpressure +seed=3",
      "+test=saturation",
      "+test=regport",
      "+test=resets",
      "+test=crossing",
      "+test=wrap +count_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fft_model.py",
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
