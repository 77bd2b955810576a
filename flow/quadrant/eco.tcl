# the partition's test modes change only its period and hold its test pins, so its own
# constraints already time their hold
set eco_modes {}

# setup first, then hold at the level's margin
proc repair_eco {} {
  global hold_margin
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
}
