source flow/lamprey/setup.tcl

# At 6 um between the macro row and each row of quadrants global routing left 113 gcell edges over
# capacity in the bands under and beside the map buffers; one more step of the row grid (7.08 um) leaves one.
set strip_halo 7.08

# floorplan: the window buffer's two halves face each other across the stream channel
set window_halves {*u_window_buffer.u_ram_low *u_window_buffer.u_ram_high}
set window_channel 20.0

# scan: no chain ends at a synchronizer's first stage (on this outline the stitching put one there)
set scan_tail_avoid {*u_sync_*.stage1*}
