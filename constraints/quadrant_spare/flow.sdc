source /opt/signoff/sdc.tcl

if {![info exists clk_period]} {
  set clk_period 909
}

# quadrant clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram models have a typical view only, so their own delays get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# boundary budget
# Every boundary path runs from a register on one side to a register on the other with only wire
# between. The top takes 300 ps of it in func and bist, as at 1.0 GHz, since its side crosses the strip,
# so the quadrant keeps the rest of the grade's period, 609 ps. At the 4 ns of capture and shift the
# delays stay release 1.0's, 3300 ps.
set boundary [expr {$clk_period < 1000 ? 300 : $clk_period - 700}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
