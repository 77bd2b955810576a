source flow/lamprey/setup.tcl

# floorplan: the window buffer's two halves face each other across the stream channel
set window_halves {*u_window_buffer.u_ram_low *u_window_buffer.u_ram_high}
set window_channel 20.0
