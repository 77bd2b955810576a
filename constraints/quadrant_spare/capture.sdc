# scan capture runs the functional paths from the staggered 250 MHz phase
# scan_en is left free, so that its change between shift and capture is timed within the boundary budget
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

set clk_period 4000
source [file join [file dirname [info script]] flow.sdc]
