set build $::env(BUILD_DIR)
set partition $::env(PARTITION_DIR)
set out $::env(OUT_DIR)

# the top alone at FF, the partitions by their fast views, as the layout's repair reads it
foreach file $::env(CELL_LIBS) {
  read_liberty [string map {_SS_ _FF_} $file]
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_liberty $partition/views/quadrant_fast.lib
read_verilog $build/final.v
link_design lamprey
read_spef $build/final_fast.spef

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]

# the port budgets' reference register of the ready input, as the written constraints name it
file mkdir $out
write_sdc $out/func_top.sdc
set text [read [set handle [open $out/func_top.sdc]]]
close $handle
set pattern {set_input_delay \S+ -clock \[get_clocks \{clk_core\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{m_axis_tready\}\]}
if {![regexp $pattern $text -> reference]} {
  error "no hold budget with a reference register on m_axis_tready"
}
puts "top reference $reference"
puts "top reference clock arrival [format %.3f [get_property [get_pins $reference] arrival_min_rise]] ps"
report_checks -from [get_ports m_axis_tready] -path_delay min -format full_clock_expanded -digits 3 > $out/ready_hold_top.txt
puts "top ready hold [format %.3f [get_property [get_ports m_axis_tready] slack_min]] ps"
