source flow/lib.tcl
source flow/$level/eco.tcl
set ::clock_tree_built 1
set start $::env(ECO_START)

# setup at the slow corner and hold at the fast one may not fall below release 1.0's figures
set setup_floor 46.5
set hold_floor 9.3

# the flow's constraints and the level's test modes, each at both corners, as the frozen eco has them
proc load_scenes {database} {
  global scenes eco_modes level platform
  read_libraries {SS FF}
  read_db $database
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
}

proc read_scene_spef {file} {
  foreach {mode role scene} $::scenes {
    read_spef -corner $scene $file
  }
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_scene_spef $::build/$name.spef
}

proc scene_slacks {} {
  set slacks {}
  foreach {mode role scene} $::scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

proc write_slacks {file slacks} {
  set out [open $file w]
  puts $out $slacks
  close $out
}

proc read_slacks {file} {
  set in [open $file]
  set slacks [string trim [read $in]]
  close $in
  return $slacks
}

# scenes below the floors, or missing setup or hold at either corner
proc misses {slacks} {
  set missed {}
  foreach {mode role scene} $::scenes {
    lassign [dict get $slacks $scene] setup hold
    if {$setup < 0 || $hold < 0 || ($role eq "slow" && $setup < $::setup_floor)
        || ($role eq "fast" && $hold < $::hold_floor)} {
      lappend missed $scene
    }
  }
  return $missed
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# cells other than fill, by name, with master and location
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_filler $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

proc connection_snapshot {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return $connections
}

proc write_dict {file value} {
  set out [open $file w]
  dict for {key item} $value {
    puts $out [list $key $item]
  }
  close $out
}

proc read_dict {file} {
  set value {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set value {*}$line
  }
  close $in
  return $value
}

# nets whose pins differ from a snapshot, and the nets of the given cells
proc touched_nets {connections insts} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[signal_net $net] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc drc_markers {file} {
  drt::check_drc -output_file $file
  return [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
}

# fill runs by row: each row height holds its fill cells and other cells as spans, so that a new
# cell goes only where fill alone stands, away from macros, halos, taps and the unchanged cells
proc index_rows {{free {}}} {
  global row_cells row_orients
  array unset row_cells
  array unset row_orients
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_orients($y) [$row getOrient]
    set row_cells($y) {}
  }
  set heights [lsort -integer [array names row_orients]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [dict exists $free [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[is_filler $inst] ? "fill" : "cell"}]
    foreach y $heights {
      if {$y >= [$box yMax]} {
        break
      }
      if {$y >= [$box yMin]} {
        lappend row_cells($y) [list [$box xMin] [$box xMax] $kind $inst]
      }
    }
  }
}

proc fill_runs {y} {
  set runs {}
  set low ""
  foreach span [lsort -integer -index 0 $::row_cells($y)] {
    lassign $span xmin xmax kind
    if {$kind ne "fill"} {
      if {$low ne ""} {
        lappend runs [list $low $high]
      }
      set low ""
    } elseif {$low ne "" && $xmin == $high} {
      set high $xmax
    } else {
      if {$low ne ""} {
        lappend runs [list $low $high]
      }
      set low $xmin
      set high $xmax
    }
  }
  if {$low ne ""} {
    lappend runs [list $low $high]
  }
  return $runs
}

# the legal place nearest to the target in a run of fill, with the fill there removed
proc place_in_fill {inst x y} {
  global row_cells row_orients
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set best ""
  foreach row_y [lsort -integer -command [list closer_to [expr {$y - $height / 2}]] [array names row_orients]] {
    set distance_y [expr {abs($row_y + $height / 2 - $y)}]
    if {$best ne "" && $distance_y >= $best_cost} {
      break
    }
    foreach run [fill_runs $row_y] {
      lassign $run low high
      if {$high - $low < $width} {
        continue
      }
      set left [expr {$x - $width / 2}]
      set left [expr {$low + round(double($left - $low) / $step) * $step}]
      set last [expr {$low + (($high - $low - $width) / $step) * $step}]
      set left [expr {min(max($left, $low), $last)}]
      set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $left $row_y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no room in the fill for [$inst getName]"
  }
  lassign $best left row_y
  set removed {}
  set kept {}
  foreach span $row_cells($row_y) {
    lassign $span xmin xmax kind other
    if {$kind eq "fill" && $xmin < $left + $width && $xmax > $left} {
      lappend removed [list [$other getName] [[$other getMaster] getName]]
      odb::dbInst_destroy $other
    } else {
      lappend kept $span
    }
  }
  lappend kept [list $left [expr {$left + $width}] cell $inst]
  set row_cells($row_y) $kept
  $inst setOrient $row_orients($row_y)
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $removed
}

proc closer_to {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# detailed placement moves only the given cells; every other placed cell is locked meanwhile
proc legalize_only {free} {
  set names {}
  foreach inst $free {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# global route of the changed nets; the markers of earlier routes go first, so that any left are overflow
proc route_changes {file} {
  set block [ord::get_db_block]
  set congestion [$block findMarkerCategory "Global route"]
  if {$congestion ne "NULL"} {
    odb::dbMarkerCategory_destroy $congestion
  }
  global_route -end_incremental -congestion_report_file $file
  set congestion [$block findMarkerCategory "Global route"]
  return [expr {$congestion eq "NULL" ? 0 : [$congestion getMarkerCount]}]
}
