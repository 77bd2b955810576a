# scan capture runs the functional paths on the staggered phases, and times the change of scan_en
# between shift and capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] test.sdc]

# The tester changes scan_en after phase 3 and before the next phase 0, so all four phases of one shift
# cycle see the same value. A change launched at a scan_clk edge is taken by phase 0 one period later, as
# by default, and by phases 1 to 3 on their edges of that same next cycle rather than of the launching
# one. Hold stays on the launching cycle's edges, which the change must miss.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {phase1_clk phase2_clk phase3_clk}]
