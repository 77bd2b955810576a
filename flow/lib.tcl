set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)

proc liberty_files {corner} {
  set libs {}
  foreach file $::env(CELL_LIBS) {
    lappend libs [string map [list _SS_ _${corner}_] $file]
  }
  foreach file $::env(MACRO_LIBS) {
    lappend libs [string map [list CORNER [corner_role $corner]] $file]
  }
  return $libs
}

proc corner_role {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

# with several corners each gets its own libraries, named by role
proc read_libraries {{corners SS}} {
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {corner_role $corner}]
  }
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
  }
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner [corner_role $corner] $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc load_stage {stage {corners SS}} {
  read_libraries $corners
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc report_stage {stage} {
  set file $::build/reports/$stage.txt
  file mkdir [file dirname $file]
  report_design_area > $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew fanout} -digits 3 >> $file
  report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end > $::build/reports/${stage}_setup_ends.txt
  report_checks -path_delay min -slack_max 0 -group_path_count 1000 -format end > $::build/reports/${stage}_hold_ends.txt
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc scan_master {master} {
  set name [$master getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc supply_wires {layer} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

proc crosses {x clearance spans} {
  foreach span $spans {
    lassign $span low high
    if {$x > $low - $clearance && $x < $high + $clearance} {
      return 1
    }
  }
  return 0
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unread $old
  }
  $bterm connect $net
}

# a net that nothing reads goes, with the tie cells and buffers that only drive it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# sram clock pins come off the clock before the tree is built and go back on the registers'
# branches after it, since the builder would give the macros a tree of their own ahead of the flops
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} {
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# each macro clock pin gets a buffer of its own beside it, fed from the net that feeds the
# nearest leaf buffer, so that the macro is clocked about when the registers around it are
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach entry $detached {
    lassign $entry iterm root
    lassign [iterm_center $iterm] x y
    set nearest ""
    foreach net [register_leaves [$block findNet $root]] {
      lassign [iterm_center [driver_of $net]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [[driver_of $net] getInst]
        set best $distance
      }
    }
    foreach input [$nearest getITerms] {
      if {[$input isInputSignal]} {
        set trunk [$input getNet]
      }
    }
    $iterm connect $trunk
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name clkbuf_memory_$count -net_name clknet_memory_$count
    puts "clock: $pin on [$trunk getName] beside [$nearest getName]"
    incr count
  }
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}

# the nets of a clock tree that drive register clock pins, found through its buffers
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaves [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc report_clocks {file} {
  foreach corner {slow fast} {
    report_clock_latency -corner $corner >> $file
    report_clock_skew -corner $corner >> $file
  }
}
