{
  "top": "ulc_slice",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/ulc_clock_gate.sv",
    "rtl/ulc_sync.sv",
    "rtl/ulc_reset_sync.sv",
    "rtl/ulc_sample_buffer.sv",
    "rtl/ulc_ram_256x128.sv",
    "rtl/ulc_stream_in.sv",
    "rtl/ulc_detector.sv",
    "rtl/ulc_sequencer.sv",
    "rtl/ulc_scaler.sv",
    "rtl/ulc_regfile.sv",
    "rtl/ulc_lane.sv",
    "rtl/ulc_chain.sv",
    "rtl/ulc_registers.sv",
    "rtl/ulc_reg_bridge.sv",
    "rtl/ulc_ahb_slave.sv",
    "rtl/ulc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulc_tb",
    "files": [
      "model/ulc_model_pkg.sv",
      "build/bench/ulc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=chain +seed=3",
      "+test=realign +seed=4",
      "+test=swap +seed=5",
      "+test=short +seed=6",
      "+test=ahb +seed=7",
      "+test=reset +seed=8",
      "+test=pending +seed=9",
      "+test=levels +seed=10",
      "+test=saturated +seed=11",
      "+test=gap,late,mark,cut,stop,shift,bridge,restart,resume,forget,promote,tail +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
