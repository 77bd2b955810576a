source flow/lamprey/clock.tcl
