source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 909 [get_ports clk_core]

# sensor lane clock
create_clock -name clk_sensor -period 4000 [get_ports clk_sensor]

# register port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the three clocks come from unrelated sources, so none has a fixed phase to another; the paths
# between them stay timed, so that the bounds below hold on every crossing
set_clock_groups -asynchronous -allow_paths -group clk_core -group clk_sensor -group clk_reg

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram models have a typical view only, so their own delays get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# lane fifo crossings
# The Gray pointers, the drop count and the live, sensor_up and ready flags each pass through a
# two-stage synchronizer, and a fifo word is read only after its pointer has crossed. Bounding every
# crossing to one core period keeps the skew between pointer bits below one cycle of either side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_sensor] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sensor]
set_false_path -hold -from [get_clocks clk_sensor] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sensor]

# register port crossings
# The request and done levels pass through two-stage synchronizers, and the address, write data and
# read data are held from before the level that qualifies them until after the reply. One core period
# bounds them, so the held words settle long before the synchronized level is seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous inputs
# The resets are asserted asynchronously and released through reset synchronizers, and mbist_start
# passes through a two-stage synchronizer. One core period bounds their wires, and hold has no meaning
# for an input without a clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_sensor_n rst_reg_n mbist_start}]
set_false_path -hold -from [get_ports {rst_core_n rst_sensor_n rst_reg_n mbist_start}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# sensor lanes
set sensor [at_mean_arrival clk_sensor]
set_input_delay {*}$sensor -max 1800 [get_ports {lane*_valid lane*_data*}]
set_input_delay {*}$sensor -min 0 [get_ports {lane*_valid lane*_data*}]

# stream
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 450 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser}]

# bist status, on the stream's budget
set_output_delay {*}$core -max 450 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# register port
set port [at_mean_arrival clk_reg]
set_input_delay {*}$port -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata*}]

# test pins
# Outside capture and shift these are static, or unused like the scan data. The flow times them
# against the core clock with the tester's mid-cycle drive and strobe, so that shift paths get hold
# repair without a window that never occurs.
set_input_delay {*}$core -max 500 [get_ports {test_mode scan_in* mbist_mode}]
set_input_delay {*}$core -min 500 [get_ports {test_mode scan_in* mbist_mode}]

# scan_en fans out to every scan flop of the four partitions, whose views ask for it about half a
# cycle ahead of the clock, so it is taken as driven early in the cycle
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 100 [get_ports scan_en]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 500 [get_ports scan_out*]
