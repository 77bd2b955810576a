source flow/lib.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints
source flow/$level/floorplan.tcl

lassign [floorplan_outline] die core
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

place_macros

# rows narrower than that beside a macro would get no tap, so they go
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_width

power_grid
pdngen
place_ports

save_stage floorplan
