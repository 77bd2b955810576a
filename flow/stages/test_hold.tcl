source flow/lib.tcl
set ::clock_tree_built 1

# hold in a test mode, timed with that mode's own constraints: the flow's constraints stop the core
# clock at the test clock muxes, so the scan paths between the core and the slow domains, which shift
# on one phase, are seen only here
set mode $::env(TEST_MODE)
read_libraries {SS FF}
read_db $build/$::env(STAGE_INPUT).odb
read_sdc constraints/$level/$mode.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
report_stage hold_$mode
save_stage hold_$mode
