source flow/quadrant/eco.tcl
