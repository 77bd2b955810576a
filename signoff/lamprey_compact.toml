include = ["signoff/lamprey_compact.limits.toml", "signoff/lamprey_common.toml", "signoff/lamprey_compact_bumps.toml", "signoff/lamprey_compact_$workload.toml"]
name = "lamprey-compact"
design = "designs/lamprey_compact.json"

[vars]
build = "build"
# the partition's level and the constraints' folder
partition = "quadrant"
constraints = "lamprey"
# power workload: func, or shift for the second power configuration
workload = "func"

# release 1.2: release 1.1's function with the window buffer in two 256x64 halves, on a lower strip
[files]
synth = "$build/lamprey_compact/synth/netlist.v"
def = "$build/lamprey_compact/final.def"
gds = "$build/lamprey_compact/final.gds"

# lane fifo pointers and drop count
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.write_gray*", "u_lane_fifo*.read_gray*", "u_lane_fifo*.drop_gray*"]
reason = "Gray-coded write and read pointers and drop count; the count jumps only at a sensor reset, hidden by the synchronized sensor_up flag, and at a clear, which has crossed at least 20 core cycles before the next register access"

# drop count clear
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.clear_request", "u_lane_fifo*.clear_ack"]
reason = "four-phase request and acknowledge levels of the drop count clear, each held until the other side has answered"

# the project's own checks on the derivative's layout and rtl copy, each seen to fail on damage that a
# regression could cause
[[fault]]
name = "stream_valid_without_reset"
patch = "tests/faults/stream_valid_reset.patch"
command = "make --no-print-directory compact-rtl && make xcheck XCHECK_DESIGN=designs/lamprey_compact.json"
says = "XCHECK stream control is unknown"

[[fault]]
name = "compact_partition_slid_onto_neighbour"
build = "make --no-print-directory --eval 'partition-slid: ; $(call pnr_env,lamprey_compact) MACRO=u_quadrant1 MICRONS=12 $(PNR) -exit tests/faults/slide_macro.tcl' partition-slid"
command = "make --no-print-directory -o build/lamprey_compact/placed.odb build/lamprey_compact/reports/check.txt"
says = "FAIL macros: u_quadrant1 overlaps u_quadrant0"
needs = ["build/quadrant/views/*", "build/lamprey_compact/placed.*"]

[[fault]]
name = "window_half_turned"
build = "python3 tests/faults/turn_macro.py build/lamprey_compact/placed.def u_frame.u_window_buffer.u_ram_high W"
# the check's log shows only its last lines on a failure, and the SRAMs' orientations come early in it
command = "make --no-print-directory -o build/lamprey_compact/placed.odb build/lamprey_compact/reports/floorplan_check.txt || { grep '^FAIL' build/lamprey_compact/reports/floorplan_check.txt; false; }"
says = "FAIL orientation u_frame.u_window_buffer.u_ram_high: R90"
needs = ["build/quadrant/views/*", "build/lamprey_compact/placed.*"]

[[fault]]
name = "compact_scan_heads_crossed"
build = "python3 tests/faults/swap_scan_heads.py build/lamprey_compact/reports/chains.txt build/lamprey_compact/final.v"
command = "make scan-shift-sim TOP_DIR=build/lamprey_compact CHECKS=build/checks/fault"
says = "FAIL shift top chain 0"
needs = ["build/quadrant/final.v", "build/lamprey_compact/final.v", "build/lamprey_compact/reports/chains.txt"]
release = true

[[fault]]
name = "compact_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/lamprey_compact/final.v"
command = "make bist-netlist-sim TOP_DIR=build/lamprey_compact CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant/final.v", "build/lamprey_compact/final.v"]
release = true

[[fault]]
name = "compact_lane_hold_buffers_lost"
build = "python3 tests/faults/hold_buffers_lost.py build/lamprey_compact 'lane1_data\\[\\d+\\]'"
command = "make flat-timing TOP_DIR=build/lamprey_compact CHECKS=build/checks/fault"
says = "FAIL flat hold func FF"
needs = ["build/quadrant/final.v", "build/lamprey_compact/final.v", "build/quadrant/final_*.spef", "build/lamprey_compact/final_*.spef"]
release = true

[[fault]]
name = "compact_channel_widened"
build = "python3 tests/faults/widen_channel.py build/lamprey_compact/final.def 1"
command = "make level-figures TOP_DIR=build/lamprey_compact CHECKS=build/checks/fault"
says = "FAIL channel north"
needs = ["build/quadrant/final.v", "build/lamprey_compact/final.v", "build/quadrant/final.def", "build/lamprey_compact/final.def", "build/quadrant/final_*.spef", "build/lamprey_compact/final_*.spef"]
release = true

# scan_en in test, driven by the tester with the other inputs
[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]
