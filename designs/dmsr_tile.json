{
  "top": "dmsr_tile",
  "files": [
    "rtl/tile/dmsr_feature_buffer.sv",
    "rtl/tile/dmsr_layer1_post.sv",
    "rtl/tile/dmsr_layer2_post.sv",
    "rtl/tile/dmsr_line_buffer.sv",
    "rtl/tile/dmsr_mac_array.sv",
    "rtl/tile/dmsr_rx.sv",
    "rtl/tile/dmsr_sequencer.sv",
    "rtl/tile/dmsr_sram_256x128.sv",
    "rtl/tile/dmsr_sram_256x64.sv",
    "rtl/tile/dmsr_tile_regs.sv",
    "rtl/tile/dmsr_tx.sv",
    "rtl/tile/dmsr_weight_store.sv",
    "rtl/tile/dmsr_window5.sv",
    "rtl/tile/dmsr_tile.sv"
  ],
  "inc": [],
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
    "top": "dmsr_tile_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v",
      "tb/dmsr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=quad",
      "+test=commit",
      "+test=reset",
      "+test=errors",
      "+test=disabled",
      "+test=commit_weight"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmsr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmsr_tile/config.mk",
    "sdc": [
      "flow/dmsr_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}