{
  "top": "lamprey",
  "files": [
    "build/grade/rtl/common/clock_gate.sv",
    "build/grade/rtl/common/clock_mux.sv",
    "build/grade/rtl/common/lockup_latch.sv",
    "build/grade/rtl/common/mbist_ctrl.sv",
    "build/grade/rtl/common/regfile_128x64.sv",
    "build/grade/rtl/common/reset_sync.sv",
    "build/grade/rtl/common/sram_256x128.sv",
    "build/grade/rtl/common/sram_256x64.sv",
    "build/grade/rtl/common/sync_bit.sv",
    "build/grade/rtl/quadrant/bank.sv",
    "build/grade/rtl/quadrant/bank_arbiter.sv",
    "build/grade/rtl/quadrant/coincidence_filter.sv",
    "build/grade/rtl/quadrant/decay_lane.sv",
    "build/grade/rtl/quadrant/decay_unit.sv",
    "build/grade/rtl/quadrant/event_issue.sv",
    "build/grade/rtl/quadrant/event_queue.sv",
    "build/grade/rtl/quadrant/pool_map.sv",
    "build/grade/rtl/quadrant/readout.sv",
    "build/grade/rtl/quadrant/scrub.sv",
    "build/grade/rtl/quadrant/surface_pipeline.sv",
    "build/grade/rtl/quadrant/write_buffer.sv",
    "build/grade/rtl/quadrant/quadrant.sv",
    "build/grade/rtl/top/axis_stream.sv",
    "build/grade/rtl/top/clock_gen.sv",
    "build/grade/rtl/top/dispatcher.sv",
    "build/grade/rtl/top/gather.sv",
    "build/grade/rtl/top/lane_fifo.sv",
    "build/grade/rtl/top/reg_file.sv",
    "build/grade/rtl/top/reg_port.sv",
    "build/grade/rtl/top/saliency.sv",
    "build/grade/rtl/top/scan_retime.sv",
    "build/grade/rtl/top/sram_256x128_halves.sv",
    "build/grade/rtl/top/time_base.sv",
    "build/grade/rtl/top/window_assembly.sv",
    "build/grade/rtl/top/wta_tracker.sv",
    "build/grade/rtl/top/frame_unit.sv",
    "build/grade/rtl/top/lamprey.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/grade/tb/lamprey_model.sv",
      "build/grade/tb/lamprey_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=scene +period_ns=0.909",
      "+test=reset_sensor +then=clear_reset_sensor +period_ns=0.909",
      "+test=reset_core +then=clear_reset_core +period_ns=0.909",
      "+test=reset_reg +then=clear_reset_reg +period_ns=0.909",
      "+test=registers +then=clear_read +period_ns=0.909",
      "+test=stall +then=clear_after_reset +period_ns=0.909",
      "+test=bist +period_ns=0.909",
      "+test=shift +period_ns=0.909",
      "+test=drops +then=clear_traffic +period_ns=0.909",
      "+test=saturation +then=clear_saturation +period_ns=0.909",
      "+test=hazards +then=clear_drop +period_ns=0.909"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade/tb/lamprey_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamprey_1100/setup.tcl",
    "sdc": [
      "constraints/lamprey_1100/layout.sdc"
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
