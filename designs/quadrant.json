{
  "top": "quadrant",
  "files": [
    "rtl/common/mbist_ctrl.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/sram_256x128.sv",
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
    "rtl/quadrant/quadrant.sv"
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
    "top": "quadrant_tb",
    "files": [
      "tb/quadrant_model.sv",
      "tb/quadrant_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=map",
      "+test=reset",
      "+test=bist",
      "+test=scrub",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/quadrant_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quadrant/setup.tcl",
    "sdc": [
      "constraints/quadrant/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Near-chip Dynamic Vision Filtering for Low-Bandwidth Pedestrian Detection (A. Bisulco, F. Cladera Ojeda, V. Isler, D. D. Lee)"
    ]
  }
}
