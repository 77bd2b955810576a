set memory_clocks [detach_memory_clocks]

# one tree from the clk pin, routed on M5 and M6 in buffers of the BUFx12 class
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -no_gate_clones

attach_memory_clocks $memory_clocks
