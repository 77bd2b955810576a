set memory_clocks [detach_memory_clocks]

# test clock muxes
# The layout's constraints stop the core clock at the test muxes, so for the tree the two clock inputs
# of each mux trade nets. The gated clock then reaches the sensor and register-port registers, which
# run on phase 0 in capture and shift, and the builder balances them with the other phase-0 registers.
set gate [[ord::get_db_block] findInst [get_full_name [get_cells $top_gate]]]
set gated_net [[$gate findITerm GCLK] getNet]
set phase_muxes {}
foreach gated [$gated_net getITerms] {
  set inst [$gated getInst]
  if {![$gated isInputSignal] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach own [$inst getITerms] {
    set net [$own getNet]
    if {$own eq $gated || ![$own isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {![sta::is_clock [sta::find_pin "[$inst getName]/[[$own getMTerm] getName]"]]} {
      continue
    }
    lappend phase_muxes [list $gated $own]
    $gated connect $net
    $own connect $gated_net
    puts "clock: [$inst getName] takes the gated clock on [[$own getMTerm] getName] for the tree"
  }
}

# trees from the three clock pins, routed on M5 and M6 in buffers of the BUFx12 class; the
# partitions' clock pins count with the latency that their views give, so the top's registers
# are balanced to the registers inside them
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -no_gate_clones

# mux inputs back on their own clocks
foreach pair $phase_muxes {
  lassign $pair gated own
  set gated_branch [$own getNet]
  $own connect [$gated getNet]
  $gated connect $gated_branch
}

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
