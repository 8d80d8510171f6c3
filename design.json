{
  "top": "depth_completion",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/stream_skid.sv",
    "rtl/boundary_fifo.sv",
    "rtl/line_buffer.sv",
    "rtl/depth_lane.sv",
    "rtl/pass_sequencer.sv",
    "rtl/register_file.sv",
    "rtl/config_crossing.sv",
    "rtl/depth_completion.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    },
    {
      "port": "HCLK",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "depth_completion_tb",
    "files": [
      "tb/depth_completion_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +hclk_ns=3.7",
      "+test=stalls",
      "+test=registers",
      "+test=collisions +hclk_ratio=3",
      "+test=core_reset",
      "+test=bus_reset +hclk_ns=2.9",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +hclk_ns=4.1",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2 +hclk_ns=4.1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/depth_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/depth_completion.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
