source flow/lib.tcl

set mode $::env(MODE)
set own_slacks $::env(HANDOFF_SLACK)

# worst slack of all paths, and of the port paths, whose budgets count from the reference registers
proc worst_slacks {} {
  set slacks {}
  foreach {side check} {max setup min hold} {
    dict set slacks $check [worst_slack -$side]
    foreach {ports option} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      set worst ""
      foreach end [find_timing_paths -path_delay $side {*}$option] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks "$check $ports" $worst
    }
  }
  return $slacks
}

# the slow corner unless another is asked for, to measure what the written budgets give there
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
read_libraries $corner
read_db $build/final.odb
read_spef $build/final_[corner_role $corner].spef

# the mode's own constraints, read as the flow reads them after the tree
if {$::env(CHECK_ROLE) eq "own"} {
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  set file [open $own_slacks w]
  dict for {name slack} [worst_slacks] {
    puts $file "$name: $slack"
  }
  close $file
  exit
}

set faults {}

# the written constraints alone, which must need neither the sign-off helper nor a file beside them
set written $::env(HANDOFF_SDC)
set text [read [set file [open $written]]]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  lappend faults "sources another file"
}
foreach name {at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[string first $name $text] >= 0} {
    lappend faults "uses $name"
  }
}
tee -variable reading [list read_sdc $written]
set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $reading]
if {$warnings > 0} {
  lappend faults "warnings while reading: $warnings"
}

set expected {}
set file [open $own_slacks]
foreach line [split [read $file] "\n"] {
  if {[regexp {^([a-z ]+): (-?[0-9.]+(?:e[-+]?[0-9]+)?)$} $line -> name slack]} {
    dict set expected $name $slack
  } elseif {[string trim $line] ne ""} {
    lappend faults "unread line in $own_slacks: $line"
  }
}
close $file

# slacks in ps, equal to 1 ps
set tolerance 1.0
set lines {}
set measured [worst_slacks]
dict for {name slack} $measured {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend faults "$name: no timed path"
  } elseif {![dict exists $expected $name]} {
    lappend faults "$name: no slack of the mode's own constraints"
  } else {
    set own [dict get $expected $name]
    lappend lines [format "  %-14s %10.4f %10.4f" $name $own $slack]
    if {abs($slack - $own) > $tolerance} {
      lappend faults [format "%s slack %.4f ps, against %.4f ps with the mode's own constraints" $name $slack $own]
    }
  }
}
if {[dict size $expected] != [dict size $measured]} {
  lappend faults "[dict size $expected] slacks of the mode's own constraints, [dict size $measured] measured"
}

set verdict [expr {[llength $faults] > 0 ? "FAIL" : "PASS"}]
set report [open $::env(HANDOFF_REPORT) w]
foreach line [concat [list "$verdict $level $mode $corner (ps, own and written)"] $lines [lmap fault $faults {string cat "  " $fault}]] {
  puts $report $line
  puts $line
}
close $report
if {[llength $faults] > 0} {
  exit 1
}
