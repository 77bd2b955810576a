source eco/stages/common.tcl
load_scenes $build/route.odb
set block [ord::get_db_block]

proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [is_filler $inst]
  }
  return $count
}

# fill goes only into the gaps that the eco opened
set fill_before [fill_count]
filler_placement $fill_cells
set fill_added [expr {[fill_count] - $fill_before}]
global_connect
check_placement -verbose -report_file_name $build/reports/final_placement.txt

# route checks on the filled layout
set markers [drc_markers $build/reports/final_drc.rpt]
set unrouted [unrouted_nets]

# the database and def are written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# the kit has one set of extraction rules, so every corner's parasitics are the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach role {slow typical fast} {
  write_spef $build/final_$role.spef
}
read_scene_spef $build/final_slow.spef
report_stage final
report_clocks $build/reports/final.txt
set final_slacks [scene_slacks]
write_slacks $build/reports/slacks_final.txt $final_slacks

# the eco against release 1.0's top, cell by cell
set start_cells [read_dict $build/start_cells.txt]
set final_cells [cell_snapshot]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $final_cells {
  lassign $entry master location
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location
  if {$start_master ne $master} {
    lappend resized "$name $start_master to $master"
  }
  if {$start_location ne $location} {
    lappend moved "$name $master"
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend removed "$name [lindex $entry 0]"
  }
}

proc report_lines {file pattern} {
  set found {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp $pattern $line -> value]} {
      lappend found $value
    }
  }
  close $in
  return $found
}

proc report_value {file label} {
  set found [report_lines $file "^$label: (.*)\$"]
  if {[llength $found] != 1} {
    error "$file has no single line '$label'"
  }
  return [lindex $found 0]
}

set patch_report $build/reports/patch.txt
set route_report $build/reports/route.txt
set fill_removed [concat [report_lines $patch_report {^fill removed (\S+ \S+)$}] \
  [report_lines $route_report {^fill removed (\S+ \S+)$}]]
set rerouted [lsort -unique [concat [report_lines $patch_report {^net changed (.*)$}] \
  [report_lines $route_report {^rerouted (.*)$}]]]
set start_slacks [read_slacks $build/reports/slacks_start.txt]
set patched_slacks [read_slacks $build/reports/slacks_patched.txt]

set report [open $build/reports/eco.txt w]
puts $report "eco [file tail $build] on release 1.0's final top, hold margin $hold_margin ps"
puts $report ""
puts $report "cones: [report_value $patch_report cones]"
foreach line [report_lines $patch_report {^(cone .*)$}] {
  puts $report $line
}
puts $report ""
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed]"
puts $report "cells resized: [llength $resized]"
puts $report "cells moved: [llength $moved]"
puts $report "fill removed: [llength $fill_removed]"
puts $report "fill added: $fill_added"
puts $report "nets rerouted: [llength $rerouted]"
puts $report "chain lengths: [report_value $patch_report {chain lengths}]"
puts $report "gcell edges over capacity: [report_value $patch_report {gcell edges over capacity}] after the patch,\
  [report_value $route_report {gcell edges over capacity}] after the repair"
puts $report "router violations: [report_value $route_report {router violations}]"
puts $report "design rule violations: $markers"
puts $report "antenna violations: [report_value $route_report {antenna violations}]"
puts $report "nets without wires: [llength $unrouted]"
puts $report ""
puts $report [format "%-14s %10s %10s %11s %11s %10s %10s" scene "setup 1.0" "hold 1.0" "setup patch" "hold patch" setup hold]
foreach {mode role scene} $scenes {
  puts $report [format "%-14s %10.2f %10.2f %11.2f %11.2f %10.2f %10.2f" $scene {*}[dict get $start_slacks $scene] \
    {*}[dict get $patched_slacks $scene] {*}[dict get $final_slacks $scene]]
}
puts $report ""
foreach line $added {
  puts $report "added $line"
}
foreach line $removed {
  puts $report "removed $line"
}
foreach line $resized {
  puts $report "resized $line"
}
foreach line $moved {
  puts $report "moved $line"
}
foreach line $fill_removed {
  puts $report "fill removed $line"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report

if {[llength $moved] > 0 || $markers > 0 || [llength $unrouted] > 0} {
  error "the final eco has [llength $moved] moved cells of the start, $markers design rule violations and\
    [llength $unrouted] nets without wires"
}
set missed [misses $final_slacks]
if {[llength $missed] > 0} {
  error "after fill [join $missed {, }] miss setup of $setup_floor ps at the slow corner or hold of\
    $hold_floor ps at the fast one"
}
