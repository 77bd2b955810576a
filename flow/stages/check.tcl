source flow/lib.tcl

read_libraries
read_db $build/placed.odb
tee -variable reading [list read_sdc $::env(FLOW_SDC)]
source $platform/setRC.tcl
estimate_parasitics -placement

set faults {}
set block [ord::get_db_block]

# constraints that match nothing
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $reading]
if {$warnings > 0} {
  lappend faults "constraints: $warnings warnings while reading $::env(FLOW_SDC)"
}

# unconstrained endpoints, where an output port that a clock is defined on is a forwarded clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable setup {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set listing 0
foreach line [split $setup "\n"] {
  if {[regexp {There (?:is|are) [0-9]+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint ni $clock_ports} {
      lappend unconstrained $endpoint
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained] > 0} {
  lappend faults "constraints: [llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 4])"
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $build/reports/placement_faults.txt} message]} {
  lappend faults "placement: $message"
}
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[microns [$box xMin]] < $core_x0 || [microns [$box yMin]] < $core_y0 \
      || [microns [$box xMax]] > $core_x1 || [microns [$box yMax]] > $core_y1} {
    lappend faults "macros: $name lies outside the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "macros: $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply pins on their nets, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "supply: [$net getName]: $message"
    }
  }
}

set report [open $build/reports/check.txt w]
foreach fault $faults {
  puts $report "FAIL $fault"
  puts "FAIL $fault"
}
if {[llength $faults] == 0} {
  puts $report "PASS constraints, placement, macros and supply"
}
close $report
if {[llength $faults] > 0} {
  exit 1
}
