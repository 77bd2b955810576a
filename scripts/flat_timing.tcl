set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set role [dict get {SS slow FF fast} $corner]
set out $::env(OUT_DIR)

foreach file $::env(CELL_LIBS) {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# the partition's netlist defines the module that the top instantiates four times
read_verilog $build/quadrant/final.v
read_verilog $build/lamprey/final.v
link_design lamprey

read_spef $build/lamprey/final_$role.spef
foreach instance {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3} {
  read_spef -path $instance $build/quadrant/final_$role.spef
}

# every driver with a load must have its extracted wire, from the top's file or a partition's
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
puts "unannotated drivers with loads $unannotated"

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# the partition's regfile has a typical view only, like the top's srams, but the top's
# constraints don't name it, so its delays get the partition's 10% here
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

report_checks -path_delay max -group_path_count 3 -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold_paths.txt
report_check_types -violators > $out/violators.txt

# the stream's ready input, whose hold the top repairs against its own reference register, while this
# reading takes the reference from every register of the flat design
report_checks -from [get_ports m_axis_tready] -path_delay min -format full_clock_expanded -digits 3 > $out/ready_hold.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
