source [file join [file dirname [info script]] flow.sdc]

# test clock muxes
# The layout leaves test_mode free, so the core clock would also reach the sensor and register-port
# registers through the test muxes. Those registers run on the core phases only in capture and
# shift, which sign-off times in modes of their own, so the layout stops the core clock there.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
  [get_pins {*u_mux_sensor?u_mux/Y *u_mux_reg?u_mux/Y}]

# forwarded shift clock
# The scan clock output carries the top's gated core clock while test_mode is free; declared as a
# clock it is no data endpoint, as in capture and shift.
create_generated_clock -name scan_clk -combinational -master_clock clk_core \
  -source [get_pins *u_gate_top?u_icg/GCLK] [get_ports scan_clk]

# test_mode is static and only selects what the scan clock output carries, so its path to that
# port is no data path
set_false_path -from [get_ports test_mode] -to [get_ports scan_clk]
