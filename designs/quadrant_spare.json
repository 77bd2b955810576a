{
  "top": "quadrant",
  "files": [
    "build/spare/rtl/common/mbist_ctrl.sv",
    "build/spare/rtl/common/regfile_128x64.sv",
    "build/spare/rtl/common/sram_256x128.sv",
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
    "build/spare/rtl/quadrant/quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "+test=workload +period_ns=0.909",
      "+test=banks +period_ns=0.909",
      "+test=random +seed=1 +period_ns=0.909",
      "+test=random +seed=2 +period_ns=0.909",
      "+test=edges +period_ns=0.909",
      "+test=map +period_ns=0.909",
      "+test=reset +period_ns=0.909",
      "+test=bist +period_ns=0.909",
      "+test=scrub +period_ns=0.909",
      "+test=shift +period_ns=0.909"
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
    "config": "flow/quadrant_spare/setup.tcl",
    "sdc": [
      "constraints/quadrant_spare/flow.sdc"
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
