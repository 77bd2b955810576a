source /opt/signoff/sdc.tcl

# core clock, which runs the phase counter and the gate enables
create_clock -name clk_core -period 909 [get_ports clk_core]

# staggered phases
# In test mode gate q opens only in the core cycle where the phase counter equals q, so its output is
# a pulse of half a core cycle every four core cycles, q cycles after phase 0. The top's gate opens with
# gate 0. A tester shifts with the core clock at 1.0 ns, so the phases run at 250 MHz, 1 ns apart; the
# grade's core period here gives 3.636 ns phases 0.909 ns apart, which only shortens every test path.
create_generated_clock -name phase0_clk -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins {*u_gate_top?u_icg/GCLK *u_gate_quadrant0?u_icg/GCLK}]
create_generated_clock -name phase1_clk -source [get_ports clk_core] -edges {3 4 11} \
  [get_pins *u_gate_quadrant1?u_icg/GCLK]
create_generated_clock -name phase2_clk -source [get_ports clk_core] -edges {5 6 13} \
  [get_pins *u_gate_quadrant2?u_icg/GCLK]
create_generated_clock -name phase3_clk -source [get_ports clk_core] -edges {7 8 15} \
  [get_pins *u_gate_quadrant3?u_icg/GCLK]

# forwarded shift clock
# scan_clk passes phase 0 through the scan clock mux to the tester, which times every test pin
# against its rising edge at the pin.
create_generated_clock -name scan_clk -combinational -master_clock phase0_clk \
  -source [get_pins *u_gate_top?u_icg/GCLK] [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram models have a typical view only, so their own delays get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# asynchronous inputs
# The resets reach the logic straight from their pins in test mode, and mbist_start passes through a
# two-stage synchronizer. Their path into the core clock's registers has no fixed phase to the tester,
# so they are bounded to one core period, and hold has no meaning for an input without a clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_sensor_n rst_reg_n mbist_start}]
set_false_path -hold -from [get_ports {rst_core_n rst_sensor_n rst_reg_n mbist_start}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester
# The tester drives inputs 1.0 to 2.0 ns after the rising edge of scan_clk at its pin. It strobes outputs
# 1.0 ns before the next edge with 100 ps of setup and hold, which makes the output delays 1.1 ns (max)
# and 0.9 ns (min). Drive and strobe in mid-cycle leave room on both sides for the difference between
# the forwarded clock's delay and the registers' clock latency.
set tester_inputs [get_ports {lane*_valid lane*_data* m_axis_tready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set tester_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser reg_ack reg_rdata* mbist_done mbist_fail scan_out*}]
set_input_delay -clock scan_clk -max 2000 $tester_inputs
set_input_delay -clock scan_clk -min 1000 $tester_inputs

# scan_en is driven 2.95 to 3.15 core periods after the scan_clk edge at the pin. That edge lags phase 0
# inside by the forwarding delay, so the change reaches the registers after phase 3 and before the next
# phase 0.
set core_period [get_property [get_clocks clk_core] period]
set_input_delay -clock scan_clk -max [expr {3.15 * $core_period}] [get_ports scan_en]
set_input_delay -clock scan_clk -min [expr {2.95 * $core_period}] [get_ports scan_en]
set_output_delay -clock scan_clk -max 1100 $tester_outputs
set_output_delay -clock scan_clk -min 900 $tester_outputs
