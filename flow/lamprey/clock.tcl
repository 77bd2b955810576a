set memory_clocks [detach_memory_clocks]

# trees from the three clock pins, routed on M5 and M6 in buffers of the BUFx12 class; the
# partitions' clock pins count with the latency that their views give, so the top's registers
# are balanced to the registers inside them
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -no_gate_clones

attach_memory_clocks $memory_clocks

# each gate's clock reaches its loads through a buffer, so that every phase clock has a tree
foreach pin [get_pins *u_gate_*?u_icg/GCLK] {
  set net [get_nets -of_objects $pin]
  set buffered 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set name [regsub -all {\W} [get_full_name [get_cells -of_objects $pin]] _]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_full_name $net] -buffer_name ${name}_root -net_name ${name}_net
    puts "clock: buffer after [get_full_name $pin]"
  }
}
