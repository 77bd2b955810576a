source flow/lib.tcl
source flow/$level/eco.tcl
set ::clock_tree_built 1

# the flow's constraints and the level's test modes, each at both corners, as mode, corner and scene
read_libraries {SS FF}
read_db $build/routed.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
read_sdc -mode flow $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set scenes {flow slow slow flow fast fast}
foreach mode $eco_modes {
  read_sdc -mode $mode constraints/$level/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    set role [corner_role $corner]
    define_scene ${mode}_$role -mode $mode -liberty [liberty_files $corner]
    lappend scenes $mode $role ${mode}_$role
  }
}
set_mode flow

# A level that sets coupling_repair is judged and repaired with the coupling of the nets over the share
# limit doubled at the slow corner and dropped at the fast one, the worst case that the coupling screen
# takes, so that the repair covers what the screen holds it to.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  set spefs [dict create slow $::build/$name.spef fast $::build/$name.spef]
  if {[info exists ::coupling_repair] && $::coupling_repair} {
    puts $::report [exec python3 -B scripts/coupling_spef.py --spef $::build/$name.spef \
      --late $::build/${name}_late.spef --early $::build/${name}_early.spef]
    set spefs [dict create slow $::build/${name}_late.spef fast $::build/${name}_early.spef]
  }
  foreach {mode role scene} $::scenes {
    read_spef -corner $scene [dict get $spefs $role]
  }
}

proc scene_slacks {} {
  set slacks {}
  foreach {mode role scene} $::scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
      incr count
    }
  }
  return $count
}

proc drc_markers {file} {
  drt::check_drc -output_file $file
  return [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
}

# the routed level must be clean, since extraction and the router build on its wires
set block [ord::get_db_block]
set report [open $build/reports/eco.txt w]
puts $report "eco of $level on the extracted routed database, hold margin $hold_margin ps"
puts $report ""
set markers [drc_markers $build/reports/eco_drc_routed.rpt]
set unrouted [unrouted_nets]
if {$markers > 0 || $unrouted > 0} {
  puts $report "routed database: $markers design rule violations, $unrouted nets without wires"
  close $report
  error "the routed level has $markers design rule violations and $unrouted nets without wires"
}

# slacks before the change
read_extraction eco_routed
set before [scene_slacks]
set misses {}
foreach {mode role scene} $scenes {
  lassign [dict get $before $scene] setup hold
  if {$setup < 0 || $hold < $hold_margin} {
    lappend misses "$mode $role"
  }
}

# a level with nothing to fix keeps its routed database
if {[llength $misses] == 0} {
  puts $report [format "%-8s %-6s %10s %10s" mode corner setup hold]
  foreach {mode role scene} $scenes {
    puts $report [format "%-8s %-6s %10.2f %10.2f" $mode $role {*}[dict get $before $scene]]
  }
  puts $report ""
  puts $report "nothing to fix: every scene meets setup and the hold margin, and the routed database is kept"
  puts $report "design rule violations: 0"
  puts $report "nets without wires: 0"
  close $report
  save_stage eco
  exit
}

# cells and connections before the repair
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# repair on the extracted wires
global_route -start_incremental
repair_eco

# only new and resized cells are legalized; the others are locked where they stand
set added {}
set resized {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    dict set changed $name 1
  }
}
set removed {}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}

# wires of the nets whose pins changed, or whose cells changed or moved
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [concat $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the markers of the earlier global route go, so that any left are this route's overflow
set congestion [$block findMarkerCategory "Global route"]
if {$congestion ne "NULL"} {
  odb::dbMarkerCategory_destroy $congestion
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set congestion [$block findMarkerCategory "Global route"]
set overflow [expr {$congestion eq "NULL" ? 0 : [$congestion getMarkerCount]}]

# detailed route of the nets without wires
set rerouted [unrouted_nets]
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set shapes [$net getName] [wire_shape $net]
  }
}
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [drt::detailed_route_num_drvs]
set markers [drc_markers $build/reports/eco_drc.rpt]
set unrouted [unrouted_nets]
set antennas [check_antennas -report_file $build/reports/eco_antenna.txt]
set shifted 0
dict for {name shape} $shapes {
  if {$shape ne "" && [wire_shape [$block findNet $name]] ne $shape} {
    incr shifted
  }
}

# route checks, which the extraction needs passed
puts $report "missed before: [join $misses {, }]"
puts $report "cells added: [llength $added]"
puts $report "cells resized: [llength $resized]"
puts $report "cells removed: [llength $removed]"
puts $report "cells moved: [llength $moved]"
puts $report "nets rerouted: $rerouted"
puts $report "other nets whose wires the router moved: $shifted"
puts $report "gcell edges over capacity: $overflow"
puts $report "router violations: $violations"
puts $report "design rule violations: $markers"
puts $report "nets without wires: $unrouted"
puts $report "antenna violations: $antennas"
puts $report ""
if {$overflow > 0 || $violations > 0 || $markers > 0 || $unrouted > 0} {
  close $report
  error "the rerouted level has $overflow gcell edges over capacity, $violations router violations,\
    $markers design rule violations and $unrouted nets without wires"
}

# slacks after the change; a scene that misses by more than before fails the eco
read_extraction eco
set after [scene_slacks]
set worse {}
puts $report [format "%-8s %-6s %10s %10s %10s %10s" mode corner "setup was" "hold was" setup hold]
foreach {mode role scene} $scenes {
  lassign [dict get $before $scene] setup_before hold_before
  lassign [dict get $after $scene] setup_after hold_after
  puts $report [format "%-8s %-6s %10.2f %10.2f %10.2f %10.2f" $mode $role $setup_before $hold_before $setup_after $hold_after]
  if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
    lappend worse "$mode $role"
  }
}
puts $report ""
puts $report "worse than before: [expr {[llength $worse] > 0 ? [join $worse {, }] : {none}}]"
puts $report ""
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $report "resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed $name [dict get $masters $name]"
}
close $report

if {[llength $worse] > 0} {
  error "the eco left [join $worse {, }] worse than before"
}
save_stage eco
