proc floorplan_outline {} {
  global quadrant_master channel_width strip_halo

  set quadrant [[ord::get_db] findMaster $quadrant_master]
  set quadrant_width [microns [$quadrant getWidth]]
  set quadrant_height [microns [$quadrant getHeight]]

  # no SRAM turns by 90 degrees, so the strip holds the tallest one upright
  set tallest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $quadrant_master} {
      set tallest [expr {max($tallest, [microns [$master getHeight]])}]
    }
  }
  set strip [snap [expr {$tallest + 2 * $strip_halo}] 2.16]

  set width [expr {2 * $quadrant_width + $channel_width}]
  set height [expr {2 * $quadrant_height + $strip}]
  puts [format "floorplan: quadrant %.3f x %.3f um, strip %.3f um, die %.3f x %.3f um" \
    $quadrant_width $quadrant_height $strip $width $height]
  set outline [list 0 0 $width $height]
  return [list $outline $outline]
}

proc place_macros {} {
  global quadrant_master channel_width strip_halo map_buffers saliency_map window_buffer
  global lane_zone stream_zone gather_channel
  lassign [ord::get_core_area] x0 y0 x1 y1

  # 2 x 2 array, each partition's pin edge toward the strip
  set quadrants [macro_insts $quadrant_master]
  set quadrant [[lindex $quadrants 0] getMaster]
  set quadrant_width [microns [$quadrant getWidth]]
  set quadrant_height [microns [$quadrant getHeight]]
  set right [expr {$x0 + $quadrant_width + $channel_width}]
  set north [expr {$y1 - $quadrant_height}]
  set places [list [list $x0 $north R0] [list $right $north MY] [list $x0 $y0 MX] [list $right $y0 R180]]
  foreach inst $quadrants place $places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }

  # SRAMs in a row along the strip's north side: the two map buffers face the
  # gather channel between them, the saliency map faces the middle and the
  # window buffer faces the stream at the east end
  set strip_top [expr {$north - $strip_halo}]
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [matches_any [$inst getName] $map_buffers]} {
      lappend buffers $inst
    }
  }
  set buffers [lsort -command compare_inst_names $buffers]
  set sram_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
  set west [snap [expr {$x0 + $lane_zone}] 0.054]
  set middle [snap [expr {$west + $sram_width + $gather_channel}] 0.054]
  set east [snap [expr {$x1 - $stream_zone - 2 * $sram_width}] 0.054]
  set places [list \
    [list [lindex $buffers 0] $west MY] \
    [list [lindex $buffers 1] $middle R0] \
    [list [find_macro $saliency_map] $east R0] \
    [list [find_macro $window_buffer] [expr {$east + $sram_width}] MY]]
  foreach place $places {
    lassign $place inst x orientation
    set y [expr {$strip_top - [microns [[$inst getMaster] getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc power_grid {} {
  global quadrant_master
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails, M5 and M6 straps in the strip, M7 straps over the whole die and an
  # M8 and M9 mesh, which the bumps feed at a 50 um pitch. The partitions draw nearly all the
  # current through the M7 straps, and M8 and M9 straps are 2 um wide at most, so those layers
  # take many straps rather than wide ones: 8 pairs between two bump columns.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # vias above M6 keep the deck's cut spacing only at a wider pitch than pdngen's own
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions join the M7 straps at their M6 pins
  define_pdn_grid -name partitions -macro -cells $quadrant_master -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # SRAM supply pins are M4 bars under the M5 straps
  define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 2.0
  add_pdn_connect -grid memories -layers {M4 M5}
}

proc place_ports {} {
  global west_pins east_pins quadrant_master
  lassign [ord::get_core_area] x0 y0 x1 y1

  # the ports enter the strip's ends, inside its edges
  set quadrant [[lindex [macro_insts $quadrant_master] 0] getMaster]
  set strip_bottom [expr {$y0 + [microns [$quadrant getHeight]]}]
  set strip_top [expr {$y1 - [microns [$quadrant getHeight]]}]
  set west [ordered_ports $west_pins]
  set east [ordered_ports $east_pins]
  if {[llength $west] + [llength $east] != [llength [signal_ports]]} {
    error "pin lists leave out [expr {[llength [signal_ports]] - [llength $west] - [llength $east]}] ports"
  }
  place_edge $west $x0 $strip_bottom $strip_top
  place_edge $east $x1 $strip_bottom $strip_top
}

proc ordered_ports {prefixes} {
  set ports {}
  foreach prefix $prefixes {
    set group {}
    foreach port [get_ports ${prefix}*] {
      lappend group [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $group]
  }
  return $ports
}

# one column of pins centred on the strip
proc place_edge {ports x low high} {
  global pin_layer
  set track 0.048
  set count [llength $ports]
  set pitch [expr {max(2, floor(0.8 * ($high - $low) / $count / $track)) * $track}]
  set y [expr {floor((($low + $high) / 2 + $pitch * $count / 2) / $track) * $track + 0.012}]
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}
