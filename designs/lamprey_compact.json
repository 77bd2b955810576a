{
  "top": "lamprey",
  "files": [
    "build/lamprey_compact/rtl/common/clock_gate.sv",
    "build/lamprey_compact/rtl/common/clock_mux.sv",
    "build/lamprey_compact/rtl/common/lockup_latch.sv",
    "build/lamprey_compact/rtl/common/mbist_ctrl.sv",
    "build/lamprey_compact/rtl/common/regfile_128x64.sv",
    "build/lamprey_compact/rtl/common/reset_sync.sv",
    "build/lamprey_compact/rtl/common/sram_256x128.sv",
    "build/lamprey_compact/rtl/common/sram_256x64.sv",
    "build/lamprey_compact/rtl/common/sync_bit.sv",
    "build/lamprey_compact/rtl/quadrant/bank.sv",
    "build/lamprey_compact/rtl/quadrant/bank_arbiter.sv",
    "build/lamprey_compact/rtl/quadrant/coincidence_filter.sv",
    "build/lamprey_compact/rtl/quadrant/decay_lane.sv",
    "build/lamprey_compact/rtl/quadrant/decay_unit.sv",
    "build/lamprey_compact/rtl/quadrant/event_issue.sv",
    "build/lamprey_compact/rtl/quadrant/event_queue.sv",
    "build/lamprey_compact/rtl/quadrant/pool_map.sv",
    "build/lamprey_compact/rtl/quadrant/readout.sv",
    "build/lamprey_compact/rtl/quadrant/scrub.sv",
    "build/lamprey_compact/rtl/quadrant/surface_pipeline.sv",
    "build/lamprey_compact/rtl/quadrant/write_buffer.sv",
    "build/lamprey_compact/rtl/quadrant/quadrant.sv",
    "build/lamprey_compact/rtl/top/axis_stream.sv",
    "build/lamprey_compact/rtl/top/clock_gen.sv",
    "build/lamprey_compact/rtl/top/dispatcher.sv",
    "build/lamprey_compact/rtl/top/gather.sv",
    "build/lamprey_compact/rtl/top/lane_fifo.sv",
    "build/lamprey_compact/rtl/top/reg_file.sv",
    "build/lamprey_compact/rtl/top/reg_port.sv",
    "build/lamprey_compact/rtl/top/saliency.sv",
    "build/lamprey_compact/rtl/top/scan_retime.sv",
    "build/lamprey_compact/rtl/top/sram_256x128_halves.sv",
    "build/lamprey_compact/rtl/top/time_base.sv",
    "build/lamprey_compact/rtl/top/window_assembly.sv",
    "build/lamprey_compact/rtl/top/wta_tracker.sv",
    "build/lamprey_compact/rtl/top/frame_unit.sv",
    "build/lamprey_compact/rtl/top/lamprey.sv"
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
      "build/lamprey_compact/tb/lamprey_model.sv",
      "build/lamprey_compact/tb/lamprey_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scene",
      "+test=reset_sensor +then=clear_reset_sensor",
      "+test=reset_core +then=clear_reset_core",
      "+test=reset_reg +then=clear_reset_reg",
      "+test=registers +then=clear_read",
      "+test=stall +then=clear_after_reset",
      "+test=bist",
      "+test=shift",
      "+test=drops +then=clear_traffic",
      "+test=saturation +then=clear_saturation",
      "+test=hazards +then=clear_drop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lamprey_compact/tb/lamprey_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamprey_compact/setup.tcl",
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
