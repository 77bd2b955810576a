read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}

# classes by the names that the flow's steps give their cells, first match wins; the taps and
# ties go by their masters too, since synthesis names its ties like logic
set classes {
  fill {FILLER*}
  taps_and_ties {TAP* PHY* TAPCELL* TIE*}
  clock_tree {clkbuf* clkload* *_icg_root*}
  hold_repair {hold*}
  port_buffers {input* output*}
  setup_and_design_repair {rebuffer* remap* split* load_slew* max_length* wire* clone*}
}

proc class_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {class patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $name] || ($class eq "taps_and_ties" && [string match $pattern $master])} {
        return $class
      }
    }
  }
  if {[[$inst getMaster] isBlock]} {
    return blocks
  }
  return logic
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# each stage's database as its def, the synthesized cells at the floorplan
foreach stage {floorplan placed cts hold_shift hold_capture global_route eco final} {
  read_def $::env(BUILD_DIR)/$stage.def
  set counts {}
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    set class [class_of $inst]
    set master [$inst getMaster]
    dict incr counts $class
    if {![dict exists $areas $class]} {
      dict set areas $class 0.0
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas $class [expr {[dict get $areas $class] + $area}]
  }
  set total 0
  set total_area 0.0
  foreach class [concat [dict keys $classes] blocks logic] {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    puts [format "cells %s %s %d %.1f" $stage $class $count $area]
    if {$class ni {fill blocks}} {
      incr total $count
      set total_area [expr {$total_area + $area}]
    }
  }
  puts [format "cells %s total %d %.1f" $stage $total $total_area]
  odb::dbChip_destroy [[ord::get_db] getChip]
}
