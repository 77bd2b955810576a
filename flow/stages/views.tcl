source flow/lib.tcl

set corner $::env(CORNER)
set role [corner_role $corner]
set source $::env(VIEW_SOURCE)
read_libraries $corner
read_db $build/$source.odb

# the model leaves the drivers of its inputs to the top, or each arc would carry the delay of
# the driving cell; the constraints are copied without them, beside the files that they source
set model_dir $build/views/constraints
file mkdir $model_dir
foreach name [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set text [read [set file [open $name]]]
  close $file
  set model [open $model_dir/[file tail $name] w]
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $model $line
    }
  }
  close $model
}

# a final database has its tree and its extracted wires
if {$source eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $model_dir/[file tail $::env(FLOW_SDC)]
source $platform/setRC.tcl
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/final_$role.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$role -cell_name $top $build/views/${top}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
