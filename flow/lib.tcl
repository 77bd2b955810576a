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

proc read_libraries {{corner SS}} {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
  }
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc load_stage {stage {corner SS}} {
  read_libraries $corner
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
  report_checks -path_delay max -group_path_count 5 -fields {slew fanout} -digits 3 >> $file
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
