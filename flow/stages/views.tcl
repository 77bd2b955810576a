source flow/lib.tcl

set corner $::env(CORNER)
set role [corner_role $corner]
read_libraries $corner
read_db $build/placed.odb

# the model leaves the drivers of its inputs to the top, or each arc would
# carry the delay of the driving cell
file mkdir $build/views
set text [read [set file [open $::env(FLOW_SDC)]]]
close $file
set model [open $build/views/model.sdc w]
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $model $line
  }
}
close $model
read_sdc $build/views/model.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${top}_$role -cell_name $top $build/views/${top}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
