source flow/lib.tcl
set ::clock_tree_built 1
load_stage global_route {SS FF}
set_propagated_clock [all_clocks]

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.txt

save_stage routed
