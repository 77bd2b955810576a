source flow/lib.tcl
load_stage scan

global_placement -timing_driven -density $place_density

report_stage place
save_stage place
