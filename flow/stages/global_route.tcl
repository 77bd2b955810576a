source flow/lib.tcl
set ::clock_tree_built 1
load_stage hold_capture {SS FF}
set_propagated_clock [all_clocks]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on the routes' own wires, then route what the repair changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt

repair_antennas
check_antennas -report_file $build/reports/antenna_global.txt

estimate_parasitics -global_routing
report_stage global_route
report_clocks $build/reports/global_route.txt

tee -variable worst {report_worst_slack -max}
regexp {worst slack max (\S+)} $worst -> slack
if {$slack < $route_setup_floor} {
  error "global routes miss setup by [expr {-$slack}] ps, beyond the floor of [expr {-$route_setup_floor}] ps"
}
save_stage global_route
