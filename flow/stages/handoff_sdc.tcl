source flow/lib.tcl

# routed level at the slow corner
# The wires are read ahead of the constraints, whose port budgets pick their reference registers from
# the clock arrivals of the extracted tree.
read_libraries SS
read_db $build/final.odb
read_spef $build/final_slow.spef

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_SDC)
