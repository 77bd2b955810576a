{
  "top": "lamprey",
  "files": [
    "build/spare/rtl/common/clock_gate.sv",
    "build/spare/rtl/common/clock_mux.sv",
    "build/spare/rtl/common/lockup_latch.sv",
    "build/spare/rtl/common/mbist_ctrl.sv",
    "build/spare/rtl/common/regfile_128x64.sv",
    "build/spare/rtl/common/reset_sync.sv",
    "build/spare/rtl/common/sram_256x128.sv",
    "build/spare/rtl/common/sram_256x64.sv",
    "build/spare/rtl/common/sync_bit.sv",
    "build/spare/rtl/quadrant/bank.sv",
    "build/spare/rtl/quadrant/bank_arbiter.sv",
    "build/spare/rtl/quadrant/coincidence_filter.sv",
    "build/spare/rtl/quadrant/decay_lane.sv",
    "build/spare/rtl/quadrant/decay_unit.sv",
    "build/spare/rtl/quadrant/event_issue.sv",
    "build/spare/rtl/quadrant/event_queue.sv",
    "build/spare/rtl/quadrant/pool_map.sv",
    "build/spare/rtl/quadrant/readout.sv",
    "build/spare/rtl/quadrant/scrub.sv",
    "build/spare/rtl/quadrant/surface_pipeline.sv",
    "build/spare/rtl/quadrant/write_buffer.sv",
    "build/spare/rtl/quadrant/quadrant.sv",
    "build/spare/rtl/top/axis_stream.sv",
    "build/spare/rtl/top/clock_gen.sv",
    "build/spare/rtl/top/dispatcher.sv",
    "build/spare/rtl/top/gather.sv",
    "build/spare/rtl/top/lane_fifo.sv",
    "build/spare/rtl/top/reg_file.sv",
    "build/spare/rtl/top/reg_port.sv",
    "build/spare/rtl/top/saliency.sv",
    "build/spare/rtl/top/scan_retime.sv",
    "build/spare/rtl/top/sram_256x128_halves.sv",
    "build/spare/rtl/top/time_base.sv",
    "build/spare/rtl/top/window_assembly.sv",
    "build/spare/rtl/top/wta_tracker.sv",
    "build/spare/rtl/top/frame_unit.sv",
    "build/spare/rtl/top/lamprey.sv"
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
      "build/spare/tb/lamprey_model.sv",
      "build/spare/tb/lamprey_tb.sv"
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
  "model": "build/spare/tb/lamprey_model.sv",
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
