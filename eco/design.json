{
  "top": "ulc_slice",
  "files": [
    "build/ulc_slice_saturated/src/rtl/ulc_pkg.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_clock_gate.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_sync.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_reset_sync.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_sample_buffer.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_ram_256x128.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_stream_in.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_detector.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_sequencer.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_scaler.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_regfile.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_lane.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_chain.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_registers.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_reg_bridge.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_ahb_slave.sv",
    "build/ulc_slice_saturated/src/rtl/ulc_slice.sv"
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
      "build/ulc_slice_saturated/src/model/ulc_model_pkg.sv",
      "build/ulc_slice_saturated/src/tb/ulc_tb.sv"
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
      "+test=saturated +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/ulc_slice_saturated/src/model/ulc_model_pkg.sv",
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
