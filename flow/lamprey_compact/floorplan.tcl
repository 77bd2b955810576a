source flow/lamprey/floorplan.tcl

# the outline, grid and pins are release 1.0's, drawn over the lower strip that the 42 um macros give
proc place_macros {} {
  global quadrant_master channel_width strip_halo map_buffers saliency_map window_halves
  global lane_zone stream_zone gather_channel window_channel
  lassign [ord::get_core_area] x0 y0 x1 y1

  # quadrants in a 2 x 2 array, pin edges toward the strip
  set quadrant [[lindex [macro_insts $quadrant_master] 0] getMaster]
  set east_column [expr {$x0 + [microns [$quadrant getWidth]] + $channel_width}]
  set north_row [expr {$y1 - [microns [$quadrant getHeight]]}]
  set corners [list $x0 $north_row R0 $east_column $north_row MY $x0 $y0 MX $east_column $y0 R180]
  foreach inst [macro_insts $quadrant_master] {x y orientation} $corners {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }

  # one row of SRAMs along the strip's north side. R0 puts the pins on the west edge, MY on the east.
  # The map buffers face each other across the gather channel; the saliency map stands back to back
  # with the window buffer's low half, which faces the high half across the stream channel.
  set buffers [lsort -command compare_inst_names [lmap pattern $map_buffers {find_macro $pattern}]]
  set width [microns [[[lindex $buffers 0] getMaster] getWidth]]
  set map_west [snap [expr {$x0 + $lane_zone}] 0.054]
  set map_east [snap [expr {$map_west + $width + $gather_channel}] 0.054]
  set window_high [snap [expr {$x1 - $stream_zone - $width}] 0.054]
  set window_low [snap [expr {$window_high - $window_channel - $width}] 0.054]
  set saliency [expr {$window_low - $width}]
  set row [list \
    [lindex $buffers 0] $map_west MY \
    [lindex $buffers 1] $map_east R0 \
    [find_macro $saliency_map] $saliency R0 \
    [find_macro [lindex $window_halves 0]] $window_low MY \
    [find_macro [lindex $window_halves 1]] $window_high R0]
  # the row's bottom edge on the M4 pitch, or the SRAM pins miss their tracks
  set strip_top [expr {$north_row - $strip_halo}]
  foreach {inst x orientation} $row {
    set y [expr {floor(($strip_top - [microns [[$inst getMaster] getHeight]]) / 0.048 + 1e-9) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
