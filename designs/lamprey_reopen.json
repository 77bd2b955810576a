{
  "top": "lamprey",
  "files": [
    "build/reopen/rtl/common/clock_gate.sv",
    "build/reopen/rtl/common/clock_mux.sv",
    "build/reopen/rtl/common/lockup_latch.sv",
    "build/reopen/rtl/common/mbist_ctrl.sv",
    "build/reopen/rtl/common/regfile_128x64.sv",
    "build/reopen/rtl/common/reset_sync.sv",
    "build/reopen/rtl/common/sram_256x128.sv",
    "build/reopen/rtl/common/sram_256x64.sv",
    "build/reopen/rtl/common/sync_bit.sv",
    "build/reopen/rtl/quadrant/bank.sv",
    "build/reopen/rtl/quadrant/bank_arbiter.sv",
    "build/reopen/rtl/quadrant/coincidence_filter.sv",
    "build/reopen/rtl/quadrant/decay_lane.sv",
    "build/reopen/rtl/quadrant/decay_unit.sv",
    "build/reopen/rtl/quadrant/event_issue.sv",
    "build/reopen/rtl/quadrant/event_queue.sv",
    "build/reopen/rtl/quadrant/pool_map.sv",
    "build/reopen/rtl/quadrant/readout.sv",
    "build/reopen/rtl/quadrant/scrub.sv",
    "build/reopen/rtl/quadrant/surface_pipeline.sv",
    "build/reopen/rtl/quadrant/write_buffer.sv",
    "build/reopen/rtl/quadrant/quadrant.sv",
    "build/reopen/rtl/top/axis_stream.sv",
    "build/reopen/rtl/top/clock_gen.sv",
    "build/reopen/rtl/top/dispatcher.sv",
    "build/reopen/rtl/top/gather.sv",
    "build/reopen/rtl/top/lane_fifo.sv",
    "build/reopen/rtl/top/reg_file.sv",
    "build/reopen/rtl/top/reg_port.sv",
    "build/reopen/rtl/top/saliency.sv",
    "build/reopen/rtl/top/scan_retime.sv",
    "build/reopen/rtl/top/sram_256x128_halves.sv",
    "build/reopen/rtl/top/time_base.sv",
    "build/reopen/rtl/top/window_assembly.sv",
    "build/reopen/rtl/top/wta_tracker.sv",
    "build/reopen/rtl/top/frame_unit.sv",
    "build/reopen/rtl/top/lamprey.sv"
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
      "build/reopen/tb/lamprey_model.sv",
      "build/reopen/tb/lamprey_tb.sv"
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
  "model": "build/reopen/tb/lamprey_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamprey_spare/setup.tcl",
    "sdc": [
      "constraints/lamprey_spare/layout.sdc"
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
