source flow/lib.tcl
load_stage placed {SS FF}

# every port that switches meets a buffer first; the port nets are kept as they are, so that no
# later repair takes the buffers out again
buffer_ports -inputs -outputs
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
detailed_placement

source flow/$level/clock.tcl

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
report_stage cts
report_clocks $build/reports/cts.txt
save_stage cts
