source flow/lamprey_compact/clock.tcl
