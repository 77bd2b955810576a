# memory test gives the srams to the bist controller at core speed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

set clk_period 909
source [file join [file dirname [info script]] flow.sdc]
