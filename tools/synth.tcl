array set arg $argv
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

read_liberty -dont_use $arg(dont_use) $arg(cell_libs)
read_liberty $arg(macro_libs)

# registers keep their names and polarity for the proof against the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $arg(blackboxes) {
  read_rtl -blackbox $box
}
read_rtl -top $arg(top) $arg(rtl)
link_design

# instantiated clock gates stay, also those whose enable is held at 1
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

synthesize -stages $out/stages

write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
