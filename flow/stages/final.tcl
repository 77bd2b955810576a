source flow/lib.tcl
set ::clock_tree_built 1
load_stage eco {SS FF}
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/final_placement.txt

# the database and def are written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# the kit has one set of extraction rules, so every corner's parasitics are the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach role {slow typical fast} {
  write_spef $build/final_$role.spef
}
foreach role {slow fast} {
  read_spef -corner $role $build/final_$role.spef
}

report_stage final
report_clocks $build/reports/final.txt

# supply drop, the flow's own estimate ahead of sign-off: cells at the timer's activity, SRAMs at the
# requirements' estimates and partitions at what their own final stage reported. M8 and M9 get the
# extraction rules' resistance, which the platform's settings leave out.
tee -variable power {report_power -corner slow}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> watts
set file [open $build/reports/final_power.txt w]
puts $file $watts
close $file
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set reported [file dirname $build]/$master/reports/final_power.txt
  if {[dict exists $memory_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $memory_power $master]
  } elseif {[file exists $reported]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [string trim [read [set file [open $reported]]]]
    close $file
  }
}
set file [open $build/reports/final_ir.txt w]
foreach net {VDD VSS} {
  if {$supply_sources eq "bumps"} {
    set sources [list -vsrc $build/bumps_$net.vsrc]
  } else {
    set sources $supply_sources
  }
  tee -variable drop [list analyze_power_grid -net $net -corner slow {*}$sources]
  puts $file $drop
}
close $file
