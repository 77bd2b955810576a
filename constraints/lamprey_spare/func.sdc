# functional operation holds every test control low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] flow.sdc]
