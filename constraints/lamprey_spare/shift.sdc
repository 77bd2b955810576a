# scan shift runs the chains on the staggered phases
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] test.sdc]
