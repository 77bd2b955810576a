include = ["signoff/quadrant_spare.limits.toml", "signoff/quadrant_grade.toml", "signoff/quadrant_1100_$workload.toml"]
name = "quadrant-spare"
design = "designs/quadrant_spare.json"

[vars]
build = "build"
# the constraints' folder
constraints = "quadrant_spare"
# power workload: func, or shift for the second power configuration, as the grade's partition
workload = "func"

# release 1.4: the grade's partition laid out again with spare groups
[files]
synth = "$build/quadrant_spare/synth/netlist.v"
def = "$build/quadrant_spare/final.def"
gds = "$build/quadrant_spare/final.gds"

# the project's own checks on the spare partition, each seen to fail on damage that a regression could cause
[[fault]]
name = "spare_regfile_slid_onto_bank"
build = "make --no-print-directory --eval 'regfile-slid: ; $(call pnr_env,quadrant_spare) MACRO=u_pool_map.u_regfile.u_ram MICRONS=8 $(PNR) -exit tests/faults/slide_macro.tcl' regfile-slid"
command = "make --no-print-directory -o build/quadrant_spare/placed.odb build/quadrant_spare/reports/check.txt"
says = "FAIL macros: u_pool_map.u_regfile.u_ram overlaps"
needs = ["build/quadrant_spare/synth/netlist.v", "build/quadrant_spare/placed.*", "build/macros/*"]

[[fault]]
name = "spare_regfile_turned_r90"
build = "python3 tests/faults/turn_macro.py build/quadrant_spare/placed.def u_pool_map.u_regfile.u_ram W"
# the check's log shows only its last lines on a failure, and the SRAMs' orientations come early in it
command = "make --no-print-directory -o build/quadrant_spare/placed.odb build/quadrant_spare/reports/floorplan_check.txt || { grep '^FAIL' build/quadrant_spare/reports/floorplan_check.txt; false; }"
says = "FAIL orientation u_pool_map.u_regfile.u_ram: R90"
needs = ["build/quadrant_spare/synth/netlist.v", "build/quadrant_spare/placed.*", "build/macros/*"]

[[fault]]
name = "spare_scan_heads_crossed_in_placement"
build = "python3 tests/faults/swap_scan_heads.py build/quadrant_spare/reports/chains.txt build/quadrant_spare/placed.def"
command = "make --no-print-directory -o build/quadrant_spare/placed.odb build/quadrant_spare/reports/floorplan_check.txt || { grep '^FAIL' build/quadrant_spare/reports/floorplan_check.txt; false; }"
says = "FAIL chain 0"
needs = ["build/quadrant_spare/synth/netlist.v", "build/quadrant_spare/placed.*", "build/quadrant_spare/reports/chains.txt", "build/macros/*"]

[[fault]]
name = "spare_scan_heads_crossed_in_netlist"
build = "python3 tests/faults/swap_scan_heads.py build/quadrant_spare/reports/chains.txt build/quadrant_spare/final.v"
command = "make scan-shift-sim TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL shift quadrant chain 0"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v", "build/lamprey_spare/reports/chains.txt"]
release = true

[[fault]]
name = "spare_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/quadrant_spare/final.v"
command = "make bist-netlist-sim TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 TOP_SRAMS=5 CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v"]
release = true

[[fault]]
name = "spare_gates_on_slvt"
build = "python3 tests/faults/slvt_logic.py build/quadrant_spare/final.def"
command = "make level-figures TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL slvt share quadrant"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v", "build/quadrant_spare/final.def", "build/lamprey_spare/final.def", "build/quadrant_spare/final_*.spef", "build/lamprey_spare/final_*.spef"]
release = true

[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/spare_output_used.py build/quadrant_spare/final.def"
command = "make spare-check TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare CHECKS=build/checks/fault"
says = "FAIL spare outputs quadrant_spare"
needs = ["build/quadrant_spare/final.def", "build/quadrant_spare/final.v", "build/quadrant_spare/reports/spares.txt", "build/lamprey_spare/final.def", "build/lamprey_spare/final.v", "build/lamprey_spare/reports/spares.txt"]
