source flow/lib.tcl
load_stage stitch

# the chains changed the flops' input nets, so place again from where the cells stand
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
report_stage placed
save_stage placed
write_verilog $build/placed.v
