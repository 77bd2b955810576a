# synthesis of the top from one release's rtl copy, as the make rules call it, with an optional
# hierarchy setting so that the cells can be counted by module
array set arg $argv
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

read_liberty -dont_use $arg(dont_use) $arg(cell_libs)
read_liberty $arg(macro_libs)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy: flat as released, kept with logic optimised across the borders, or built module by module
switch $arg(hierarchy) {
  flat {}
  across {
    set_keep_hierarchy -all -across
  }
  ports {
    set_keep_hierarchy -all -ports
  }
  default {
    error "unknown hierarchy setting $arg(hierarchy)"
  }
}

foreach box $arg(blackboxes) {
  read_rtl -blackbox $box
}
read_rtl -top $arg(top) $arg(rtl)
link_design

set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# a choices file of another run builds the operators as that run did, where the text is the same
if {$arg(like) eq ""} {
  synthesize -seed $arg(seed)
} else {
  synthesize -seed $arg(seed) -like $arg(like)
}

write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_choices > $out/choices.txt
