source /opt/signoff/sdc.tcl

if {![info exists clk_period]} {
  set clk_period 1000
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
# between, and has 1 ns from launch to capture in every mode, since the phases of capture and shift
# are 1 ns apart. The top takes 300 ps of it: its register in the strip under the pins
# needs about 85 ps of clock-to-output or 50 ps of setup at the slow corner, some 50 ps of buffered
# wire, and 30 ps on each side for port registers off the mean clock arrival. The quadrant keeps
# 700 ps less uncertainty, enough to reach a port register anywhere in the block. Both delays are
# therefore the period less 700 ps: 300 ps in func and bist, 3300 ps at the 4 ns of capture and shift.
set boundary [expr {$clk_period - 700}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
