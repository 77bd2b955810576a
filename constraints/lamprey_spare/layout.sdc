# test clock muxes
# The layout leaves test_mode free, so the core clock would also reach the sensor and register-port
# registers through the test muxes. Those registers run on the core phases only in capture and
# shift, which sign-off times in modes of their own, so the layout stops the core clock there. The
# stop is set on the muxes' core-clock inputs ahead of the clocks, because the port budgets that
# follow take their reference register from where the core clock reaches.
set_sense -type clock -stop_propagation [get_pins {*u_mux_sensor?u_mux/B1 *u_mux_reg?u_mux/B1}]

source [file join [file dirname [info script]] flow.sdc]

# forwarded shift clock
# The scan clock output carries the top's gated core clock while test_mode is free; declared as a
# clock it is no data endpoint, as in capture and shift.
create_generated_clock -name scan_clk -combinational -master_clock clk_core \
  -source [get_pins *u_gate_top?u_icg/GCLK] [get_ports scan_clk]

# test_mode is static and only selects what the scan clock output carries, so its path to that
# port is no data path
set_false_path -from [get_ports test_mode] -to [get_ports scan_clk]

# test pins into the slow domains
# test_mode and scan_en are held by case analysis in every mode that sign-off times, and the sensor and
# register-port registers take them, and a chain head's scan_in, only in capture and shift, on the phase
# clocks. Left free here, their paths into those registers would fall under the one-period bound of the
# crossings, counted from the core clock's latency at the reference register once the tree is built, a
# bound that no mode has.
set_false_path -from [get_ports {test_mode scan_en scan_in*}] -to [get_clocks {clk_sensor clk_reg}]

# static test mode
# test_mode reaches the stream's registers through the core reset synchronizer's test bypass, since the
# stream resets from the synchronizer itself. The pin is static in every mode that sign-off times, where
# the functional path starts at the synchronizer's register, so the layout times no setup from it.
set_false_path -setup -from [get_ports test_mode]
