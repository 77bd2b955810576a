# shift and capture time the scan paths between the phases, which the flow's constraints stop at
# the test clock muxes, so their hold is repaired beside the flow's own
set eco_modes {shift capture}

# setup first, then hold at the level's margin in every mode at once
proc repair_eco {} {
  global hold_margin
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
}
