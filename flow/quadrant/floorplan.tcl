proc floorplan_outline {} {
  global bank_master map_master utilization repair_allowance macro_halo tap_distance tap_master least_row_width
  global edge_band

  set cell_area 0.0
  set scan_growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set scan [scan_master $master]
    if {$scan ne ""} {
      set scan_growth [expr {$scan_growth + [master_area $scan] - [master_area $master]}]
    }
  }

  set bank [[ord::get_db] findMaster $bank_master]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set macro_area [expr {4 * [master_area $bank] + [master_area [[ord::get_db] findMaster $map_master]]}]

  # each bank pair's channel keeps rows wide enough for taps, and the south band
  # keeps as much for the cells at the pins
  set least_width [expr {4 * $bank_width + 2 * ($least_row_width + 2 * $macro_halo)}]
  set least_height [expr {$bank_height + $least_row_width + 2 * $macro_halo}]

  # taps come on top of the cells, one per row every tap distance and two end caps
  set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
  set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_allowance)}]
  set core_area [expr {$placed_area / $utilization + $macro_area}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {max(sqrt($core_area), $least_height)}]
    set width [expr {max($core_area / $height, $least_width)}]
    set taps [expr {$height / 0.27 * (2 + $width / $tap_distance)}]
    set core_area [expr {($placed_area + $taps * $tap_area) / $utilization + $macro_area}]
  }

  # the width keeps the vertical pin tracks in step when the top mirrors the block,
  # and the height keeps the banks' pins on their tracks
  set width [expr {[snap [expr {($width - 0.216) / 0.432}] 1] * 0.432 + 0.216}]
  set height [snap $height 2.16]

  puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um" \
    $cell_area $scan_growth $width $height]
  # the rails and straps at the core's north and south edges reach up to 23 nm beyond it, which would
  # put the abstract's obstructions over the pins, so the die keeps a band of edge_band above and below
  set die [list 0 0 $width [expr {$height + 2 * $edge_band}]]
  set core [list 0 $edge_band $width [expr {$height + $edge_band}]]
  return [list $die $core]
}

proc place_macros {} {
  global bank_master map_master macro_halo
  lassign [ord::get_core_area] x0 y0 x1 y1
  set banks [macro_insts $bank_master]
  set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
  set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
  set channel [expr {($x1 - $x0 - 4 * $bank_width) / 2}]
  set bank_y [expr {$y1 - $bank_height}]

  # two facing pairs along the north edge, pins toward each pair's channel
  set places [list \
    [list $x0 MY] \
    [list [expr {$x0 + $bank_width + $channel}] R0] \
    [list [expr {$x0 + 2 * $bank_width + $channel}] MY] \
    [list [expr {$x1 - $bank_width}] R0]]
  foreach bank $banks place $places {
    lassign $place x orientation
    place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation -exact
    $bank setPlacementStatus FIRM
  }

  # the pooled-map regfile stands in the south-east corner where the band is high
  # enough, else at the foot of the east pair's channel; its pins face west
  set map [lindex [macro_insts $map_master] 0]
  set map_width [microns [[$map getMaster] getWidth]]
  set map_height [microns [[$map getMaster] getHeight]]
  if {$bank_y - $y0 >= $map_height + 2 * $macro_halo} {
    set map_x [expr {$x1 - $map_width}]
  } else {
    set map_x [snap [expr {$x1 - $bank_width - ($channel + $map_width) / 2}] 0.054]
  }
  place_macro -macro_name [$map getName] -location [list $map_x $y0] -orientation R0 -exact
  $map setPlacementStatus FIRM
}

proc power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails, M5 and M6 straps; the M6 straps are the block's supply pins. The M2 rails have 46 ohm/um,
  # so the M5 straps stand at a third of the M6 pitch, to keep each row end beside a macro near one.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins are M4 bars under the M5 straps
  define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 2.0
  add_pdn_connect -grid memories -layers {M4 M5}
}

proc place_ports {} {
  global pin_layer pin_order macro_halo
  lassign [ord::get_core_area] x0 y0 x1 y1

  set ports {}
  foreach prefix $pin_order {
    set group {}
    foreach port [get_ports ${prefix}*] {
      lappend group [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $group]
  }
  set signals [signal_ports]
  if {[llength $ports] != [llength $signals]} {
    error "pin order leaves out [expr {[llength $signals] - [llength $ports]}] ports"
  }

  # no pin over the supply straps or over a macro on the south edge
  set blocked [supply_wires $pin_layer]
  set free [expr {$x1 - $x0}]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [microns [$box yMin]] <= $y0} {
      lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
      set free [expr {$free - [microns [$box getDX]] - 2 * $macro_halo}]
    }
  }

  # one interface after the other from the east corner westward, so that the
  # event and map pins of all four copies meet the dispatcher at the die centre
  set track 0.048
  set pitch [expr {max(2, floor(0.8 * $free / [llength $ports] / $track)) * $track}]
  set x [expr {floor(($x1 - 2 * $macro_halo - 0.012) / $track) * $track + 0.012}]
  foreach port $ports {
    while {[crosses $x 0.1 $blocked]} {
      set x [expr {$x - $track}]
    }
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y0] -force_to_die_boundary
    set x [expr {$x - $pitch}]
  }
}
