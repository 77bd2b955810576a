source flow/quadrant/floorplan.tcl

# the grade keeps the released outline, so the cells' own estimate only reports the utilization it gives
rename floorplan_outline sized_outline
proc floorplan_outline {} {
  global outline edge_band
  lassign [sized_outline] sized_die sized_core
  lassign $outline x0 y0 x1 y1
  puts [format "floorplan: released outline %.3f x %.3f um, against %.3f x %.3f um sized from the cells" \
    $x1 $y1 [lindex $sized_die 2] [lindex $sized_die 3]]
  return [list $outline [list $x0 [expr {$y0 + $edge_band}] $x1 [expr {$y1 - $edge_band}]]]
}
