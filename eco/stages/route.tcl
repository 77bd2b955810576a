source eco/stages/common.tcl
load_scenes $build/patch.odb
set block [ord::get_db_block]
set start_cells [read_dict $build/start_cells.txt]
lassign [split $signal_layers -] bottom top

# an access point that the router cannot find stops it on nets that the patch did not touch;
# their wires go too, and the router runs again
proc route_detail {file} {
  global bottom top
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $file -verbose 1} message]} {
      return
    }
    set stopped {}
    foreach name [regexp -all -inline {net [^ ,]+} $message] {
      set net [[ord::get_db_block] findNet [lindex $name 1]]
      if {$net ne "NULL"} {
        lappend stopped $net
      }
    }
    if {![string match *DRT-1231* $message] || [llength $stopped] == 0} {
      error $message
    }
    puts "detailed route stopped on [llength $stopped] nets, whose wires go: $message"
    destroy_wires $stopped
  }
  error "detailed route stopped three times"
}

# the patch's nets, routed on their global routes
set rerouted [unrouted_nets]
route_detail $build/reports/route_drc_patch.rpt

# repairs shift their neighbours to make room for new cells, even those set dont_touch, so the cells
# of the start are locked and held while a repair may not change them
proc hold_start {} {
  global held
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && ![$inst isDoNotTouch]} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

proc release_start {} {
  foreach inst $::held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# slacks and limits of the patch on its extracted wires
read_extraction eco_patched
set patched [scene_slacks]
write_slacks $build/reports/slacks_patched.txt $patched
set missed [misses $patched]
set electrical_patched [electrical_misses]

set added {}
set resized {}
set moved {}
set fill_removed {}
set overflow 0
set repaired [expr {[llength $missed] > 0 || $electrical_patched > 0}]
if {$repaired} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set connections [connection_snapshot]
  global_route -start_incremental

  # slew and load, which the cones' wide nets break
  hold_start
  repair_design
  release_start

  # timing on the extracted wires. Cells of release 1.0 may change only their threshold voltage, so
  # that each keeps its place and its wires; none is moved, removed or rebuilt, and the clock tree
  # stays. Setup aims 2 ps over the floor, since sign-off read release 1.0's setup 1.2 ps below the
  # flow's figure.
  repair_timing -setup -setup_margin [expr {$setup_floor + 2}] -sequence {vt_swap buffer} -skip_last_gasp
  hold_start
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
  release_start

  # repair cells and resized eco cells go into fill near where the repair put them
  set free {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
      dict set free $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      if {[dict exists $start_cells $name]} {
        lappend swapped $inst
      } else {
        dict set free $name 1
      }
    }
  }
  foreach inst $swapped {
    set old [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      error "[$inst getName] of the start changed its footprint: [$old getName] to [[$inst getMaster] getName]"
    }
  }
  index_rows $free
  set placed {}
  foreach inst [concat $added $resized] {
    if {[dict exists $free [$inst getName]]} {
      lappend fill_removed {*}[place_in_fill $inst {*}[inst_center $inst]]
      lappend placed $inst
    }
  }
  legalize_only $placed
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "the placer moved cells of the start: [join $moved {, }]"
  }

  # a cell of the same footprint has the same pins, so only the nets of placed cells lose their wires
  set touched [touched_nets $connections $placed]
  destroy_wires [dict values $touched]
  set overflow [route_changes $build/reports/route_congestion.rpt]
  if {$overflow > 0} {
    error "global routing of the repair left $overflow gcell edges over capacity"
  }
  lappend rerouted {*}[unrouted_nets]
  route_detail $build/reports/route_drc.rpt
}

# route checks
set violations [drt::detailed_route_num_drvs]
set markers [drc_markers $build/reports/route_drc_check.rpt]
set unrouted [llength [unrouted_nets]]
set antennas [check_antennas -report_file $build/reports/route_antenna.txt]
set rerouted [lsort -unique $rerouted]

# slacks after the repair
if {$repaired} {
  read_extraction eco_route
  set after [scene_slacks]
} else {
  set after $patched
}
set electrical [electrical_misses]
write_slacks $build/reports/slacks_route.txt $after

set report [open $build/reports/route.txt w]
puts $report "missed after the patch: [expr {[llength $missed] > 0 ? [join $missed {, }] : {none}}]"
puts $report "slew and load violations after the patch: $electrical_patched"
puts $report "slew and load violations: $electrical"
puts $report "repair cells added: [llength $added]"
puts $report "repair cells resized: [llength $resized]"
puts $report "fill removed: [llength $fill_removed]"
puts $report "nets rerouted: [llength $rerouted]"
puts $report "gcell edges over capacity: $overflow"
puts $report "router violations: $violations"
puts $report "design rule violations: $markers"
puts $report "nets without wires: $unrouted"
puts $report "antenna violations: $antennas"
puts $report ""
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach inst $resized {
  puts $report "resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
foreach entry $fill_removed {
  puts $report "fill removed [join $entry { }]"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report

if {$violations > 0 || $markers > 0 || $unrouted > 0 || $antennas > 0 || $electrical > 0} {
  error "the routed eco has $violations router violations, $markers design rule violations,\
    $unrouted nets without wires, $antennas antenna violations and $electrical slew and load violations"
}
set still [misses $after]
if {[llength $still] > 0} {
  error "after the eco [join $still {, }] miss setup of $setup_floor ps at the slow corner or hold of\
    $hold_floor ps at the fast one"
}
save_stage route
