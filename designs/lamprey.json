{
  "top": "lamprey",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/lockup_latch.sv",
    "rtl/common/mbist_ctrl.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/quadrant/bank.sv",
    "rtl/quadrant/bank_arbiter.sv",
    "rtl/quadrant/coincidence_filter.sv",
    "rtl/quadrant/decay_lane.sv",
    "rtl/quadrant/decay_unit.sv",
    "rtl/quadrant/event_issue.sv",
    "rtl/quadrant/event_queue.sv",
    "rtl/quadrant/pool_map.sv",
    "rtl/quadrant/readout.sv",
    "rtl/quadrant/scrub.sv",
    "rtl/quadrant/surface_pipeline.sv",
    "rtl/quadrant/write_buffer.sv",
    "rtl/quadrant/quadrant.sv",
    "rtl/top/axis_stream.sv",
    "rtl/top/clock_gen.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/gather.sv",
    "rtl/top/lane_fifo.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/saliency.sv",
    "rtl/top/scan_retime.sv",
    "rtl/top/time_base.sv",
    "rtl/top/window_assembly.sv",
    "rtl/top/wta_tracker.sv",
    "rtl/top/frame_unit.sv",
    "rtl/top/lamprey.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sensor",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sensor_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lamprey_tb",
    "files": [
      "tb/quadrant_model.sv",
      "tb/lamprey_model.sv",
      "tb/lamprey_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scene",
      "+test=reset_sensor",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=stall",
      "+test=bist",
      "+test=shift",
      "+test=drops",
      "+test=saturation",
      "+test=hazards"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lamprey_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamprey/setup.tcl",
    "sdc": [
      "constraints/lamprey/layout.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Near-chip Dynamic Vision Filtering for Low-Bandwidth Pedestrian Detection (A. Bisulco, F. Cladera Ojeda, V. Isler, D. D. Lee)"
    ]
  }
}
