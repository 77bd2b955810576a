source flow/quadrant/clock.tcl
