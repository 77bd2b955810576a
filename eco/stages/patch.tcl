source eco/stages/common.tcl
file mkdir $build/reports

# release 1.0's slacks on its own parasitics
load_scenes $start/final.odb
read_scene_spef $start/final_slow.spef
write_slacks $build/reports/slacks_start.txt [scene_slacks]

set block [ord::get_db_block]
set start_cells [cell_snapshot]
write_dict $build/start_cells.txt $start_cells
set start_connections [connection_snapshot]

# the top's chains as they stand, each from scan_in to scan_out. Every flop keeps the pin through
# which the chain goes on: the next flop's scan input, or the port's own buffer. A buffer between them
# may also drive functional loads, so a new flop is never joined at a buffer's input.
proc trace_chain {chain} {
  set bterm [[ord::get_db_block] findBTerm scan_out\[$chain\]]
  set net [$bterm getNet]
  set link $bterm
  set driver [driver_of $net]
  set buffer [$driver getInst]
  if {[string match BUF* [[$buffer getMaster] getName]] && [llength [$net getITerms]] == 1} {
    set link [$buffer findITerm A]
    set net [$link getNet]
  }
  set flops {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] scan_in\[$chain\]] < 0} {
        error "chain $chain ends on [$net getName], which no cell drives"
      }
      return [lreverse $flops]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [list $inst $link]
      set link [$inst findITerm SI]
      set net [$link getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DLL|DFFHQN)} $master]} {
      set link [$inst findITerm D]
      set net [$link getNet]
    } else {
      error "chain $chain passes $master [$inst getName]"
    }
  }
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain $chain]
}

# edits of the cones, from the two netlists
proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc eco_scan_master {name} {
  set scan [scan_master [eco_master $name]]
  if {$scan eq ""} {
    error "$name has no scan twin"
  }
  return $scan
}

proc eco_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc eco_boundary {key net} {
  set ::eco_nets($key) $net
}

proc eco_net {key {name ""}} {
  global eco_nets
  if {![info exists eco_nets($key)]} {
    if {$name eq ""} {
      error "boundary signal $key is not mapped"
    }
    set eco_nets($key) [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $eco_nets($key)
}

set swept_nets {}
proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[signal_net [$iterm getNet]]} {
      lappend ::swept_nets [$iterm getNet]
    }
  }
  lappend ::eco_removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

global_route -start_incremental
source $build/cones.tcl

# nets that the sweep left without pins go; an old data net left with a load-free cell is a missed sweep
foreach entry $eco_moved_pins {
  lappend swept_nets [lindex $entry 2]
}
set left {}
foreach net [lsort -unique $swept_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set master [[[driver_of $net] getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      lappend left [$net getName]
    }
  }
}
if {[llength $left] > 0} {
  error "cells of the old cones still drive nothing on [join $left {, }]"
}

# new cells beside the cells they connect to; a net of many pins counts only its driver, and a new
# flop also counts the middle of the registers on its clock
set anchors {}
foreach entry $eco_new_registers {
  lassign $entry inst peers
  set xs {}
  set ys {}
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer ne "NULL"} {
      lassign [inst_center $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    dict set anchors [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

proc neighbour_center {inst} {
  set xs {}
  set ys {}
  if {[dict exists $::anchors [$inst getName]]} {
    lassign [dict get $::anchors [$inst getName]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} {
      continue
    }
    set pins [$net getITerms]
    set many [expr {[llength $pins] > 16}]
    foreach pin $pins {
      set other [$pin getInst]
      if {$many && ![$pin isOutputSignal]} {
        continue
      }
      if {$other ne $inst && [$other getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        lassign [iterm_center $pin] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

index_rows
set fill_removed {}
set waiting $eco_added
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set center [neighbour_center $inst]
    if {$center eq ""} {
      lappend next $inst
      continue
    }
    lappend fill_removed {*}[place_in_fill $inst {*}$center]
  }
  if {[llength $next] == [llength $waiting]} {
    error "[llength $next] new cells connect to no placed cell: [lmap inst $next {$inst getName}]"
  }
  set waiting $next
}

# clock and scan enable of each new flop from the nearest register on its clock
proc nearest {inst candidates} {
  lassign [inst_center $inst] x y
  set best ""
  foreach other $candidates {
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry inst peers
  set candidates {}
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer ne "NULL" && [string match SDFH* [[$peer getMaster] getName]]} {
      lappend candidates $peer
    }
  }
  set peer [nearest $inst $candidates]
  if {$peer eq ""} {
    error "[$inst getName]: no scan register of its clock in the database"
  }
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  puts "clock: [$inst getName] on [[[$peer findITerm CLK] getNet] getName] beside [$peer getName]"
  lappend new_flops $inst
}

# each new flop goes into the chain after the chain flop nearest to it; a synchronizer's first
# stage never becomes a chain's last flop
set synchronizer_first_stages {*.stage1*}
set chain_flops {}
set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach member [lindex $chains $chain] {
    lappend chain_flops [lindex $member 0]
    dict set chain_of [[lindex $member 0] getName] $chain
  }
}
foreach inst $new_flops {
  set candidates $chain_flops
  set first_stage [matches_any [$inst getName] $synchronizer_first_stages]
  while {1} {
    set after [nearest $inst $candidates]
    set chain [dict get $chain_of [$after getName]]
    set members [lindex $chains $chain]
    set position [lsearch -exact -index 0 $members $after]
    if {!$first_stage || $position < [llength $members] - 1} {
      break
    }
    set candidates [lsearch -all -inline -not -exact $candidates $after]
  }
  set link [lindex $members $position 1]
  [$inst findITerm SI] connect [$link getNet]
  $link disconnect
  $link connect [output_net [$inst findITerm QN]]
  set members [lreplace $members $position $position [list $after [$inst findITerm SI]]]
  set members [linsert $members [expr {$position + 1}] [list $inst $link]]
  lset chains $chain $members
  dict set chain_of [$inst getName] $chain
  puts "scan: [$inst getName] after [$after getName] in chain $chain"
}

set report [open $build/reports/chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [trace_chain $chain]
  set first [[lindex $members 0 0] getName]
  set last [[lindex $members end 0] getName]
  puts $report "chain $chain: [llength $members] flops, $first to $last"
  lappend lengths [llength $members]
  if {[matches_any $last $synchronizer_first_stages]} {
    close $report
    error "chain $chain ends on the synchronizer stage $last"
  }
}
close $report
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "chain lengths $lengths differ by more than 10%"
}
global_connect

# the new cells stand legal in former fill; the placer checks them with every other cell locked
legalize_only $eco_added
set moved {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "the placer moved unchanged cells: [join $moved {, }]"
}

# wires of the changed nets go, and global routing takes the nets that the edits touched
set touched [touched_nets $start_connections $eco_added]
set unwired [destroy_wires [dict values $touched]]
set overflow [route_changes $build/reports/patch_congestion.rpt]
if {$overflow > 0} {
  error "global routing of the patch left $overflow gcell edges over capacity"
}

set report [open $build/reports/patch.txt w]
puts $report "cones: [llength $eco_cones]"
foreach cone $eco_cones {
  puts $report "cone [lindex $cone 0]: [lindex $cone 1] cells"
}
puts $report "cells added: [llength $eco_added]"
puts $report "cells removed: [llength $eco_removed]"
puts $report "fill removed: [llength $fill_removed]"
puts $report "nets changed: [dict size $touched], wires removed from $unwired"
puts $report "chain lengths: $lengths"
puts $report "gcell edges over capacity: $overflow"
puts $report ""
foreach inst $eco_added {
  puts $report "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach entry $eco_removed {
  puts $report "removed [join $entry { }]"
}
foreach entry $fill_removed {
  puts $report "fill removed [join $entry { }]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "net changed $name"
}
close $report
save_stage patch
