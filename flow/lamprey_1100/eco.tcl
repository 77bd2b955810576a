source flow/lamprey/eco.tcl
