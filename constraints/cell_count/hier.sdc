# the top's layout constraints for a synthesis that keeps its modules, with the three pins that the
# flat patterns reach named by their hierarchical paths; the count copies this file beside the top's
# flow.sdc, since constraints source only from their own folder
set_sense -type clock -stop_propagation [get_pins {u_clock_gen/u_mux_sensor/u_mux/B1 u_clock_gen/u_mux_reg/u_mux/B1}]

source [file join [file dirname [info script]] flow.sdc]

create_generated_clock -name scan_clk -combinational -master_clock clk_core \
  -source [get_pins u_clock_gen/u_gate_top/u_icg/GCLK] [get_ports scan_clk]
set_false_path -from [get_ports test_mode] -to [get_ports scan_clk]
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks {clk_sensor clk_reg}]
