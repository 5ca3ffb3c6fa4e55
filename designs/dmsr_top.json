{
  "top": "dmsr_top",
  "files": [
    "rtl/common/dmsr_clamp.sv",
    "rtl/common/dmsr_clock_gate.sv",
    "rtl/common/dmsr_event_sync.sv",
    "rtl/common/dmsr_loader_fifo.sv",
    "rtl/common/dmsr_reset_bridge.sv",
    "rtl/common/dmsr_reset_sync.sv",
    "rtl/common/dmsr_sync.sv",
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
    "rtl/tile/dmsr_tile.sv",
    "rtl/top/dmsr_config_loader.sv",
    "rtl/top/dmsr_isolation.sv",
    "rtl/top/dmsr_lane_forward.sv",
    "rtl/top/dmsr_merge.sv",
    "rtl/top/dmsr_power_ctrl.sv",
    "rtl/top/dmsr_ring_parser.sv",
    "rtl/top/dmsr_ring_station.sv",
    "rtl/top/dmsr_tile_station.sv",
    "rtl/top/dmsr_top_regs.sv",
    "rtl/top/dmsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmsr_top_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v",
      "tb/dmsr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=stagger,lane_late,commit_lag",
      "+test=commit,lane_ahead,commit_lead",
      "+test=rst_n,reset_clk_stop",
      "+test=ring_reset",
      "+test=pulses",
      "+test=power",
      "+test=rail_loss,lane_held",
      "+test=rail_glitch",
      "+test=tile_reset,cut_tuser",
      "+test=errors,out_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmsr_model.py",
  "macros": [
    "dmsr_tile",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmsr_top/config.mk",
    "sdc": [
      "flow/dmsr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}