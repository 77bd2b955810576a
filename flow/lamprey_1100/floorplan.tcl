source flow/lamprey_compact/floorplan.tcl
