# the grade keeps release 1.2's outline and grid, so the bumps' feed points are release 1.2's
include = ["signoff/lamprey_1100.limits.toml", "signoff/lamprey_common.toml", "signoff/lamprey_compact_bumps.toml", "signoff/lamprey_1100_$workload.toml"]
name = "lamprey-1100"
design = "designs/lamprey_1100.json"

[vars]
build = "build"
# the partition's level and the constraints' folder
partition = "quadrant_1100"
constraints = "lamprey_1100"
# power workload: func, or shift for the second power configuration
workload = "func"

# release 1.3: release 1.2's function and outline with the core clock at 1.1 GHz and a registered stream ready
[files]
synth = "$build/lamprey_1100/synth/netlist.v"
def = "$build/lamprey_1100/final.def"
gds = "$build/lamprey_1100/final.gds"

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

# the grade's output stage under every ready pattern and a core reset in mid-window, on the stream module
# alone with the window buffer's read and write behaviour modelled around it
[[extra_bench]]
top = "stream_tb"
files = ["grade/tb/stream_tb.sv"]
plusargs = ["+test=ready_high +first_beat_cycles=3", "+test=ready_low_first_beat", "+test=ready_toggle", "+test=ready_random +seed=1", "+test=ready_random +seed=2", "+test=core_reset"]

# the project's own checks on the grade's layouts and rtl copy, each seen to fail on damage that a
# regression could cause
# the grade's stream module exists only in the rtl copy, so these patch the copy
[[fault]]
name = "grade_stream_valid_without_reset"
build = "make --no-print-directory grade-rtl && patch -d build/grade -p1 --batch < tests/faults/grade_stream_valid_reset.patch"
command = "make xcheck XCHECK_DESIGN=designs/lamprey_1100.json"
says = "XCHECK stream control is unknown"

[[fault]]
name = "grade_stream_last_beat_early"
build = "make --no-print-directory grade-rtl && patch -d build/grade -p1 --batch < tests/faults/grade_stream_tlast_early.patch"
command = "make stream-bench"
says = "FAIL stream ready_high"

[[fault]]
name = "grade_partition_slid_onto_neighbour"
build = "make --no-print-directory --eval 'partition-slid: ; $(call pnr_env,lamprey_1100) MACRO=u_quadrant1 MICRONS=12 $(PNR) -exit tests/faults/slide_macro.tcl' partition-slid"
command = "make --no-print-directory -o build/lamprey_1100/placed.odb build/lamprey_1100/reports/check.txt"
says = "FAIL macros: u_quadrant1 overlaps u_quadrant0"
needs = ["build/quadrant_1100/views/*", "build/lamprey_1100/placed.*"]

[[fault]]
name = "grade_window_half_turned"
build = "python3 tests/faults/turn_macro.py build/lamprey_1100/placed.def u_frame.u_window_buffer.u_ram_high W"
# the check's log shows only its last lines on a failure, and the SRAMs' orientations come early in it
command = "make --no-print-directory -o build/lamprey_1100/placed.odb build/lamprey_1100/reports/floorplan_check.txt || { grep '^FAIL' build/lamprey_1100/reports/floorplan_check.txt; false; }"
says = "FAIL orientation u_frame.u_window_buffer.u_ram_high: R90"
needs = ["build/quadrant_1100/views/*", "build/lamprey_1100/placed.*"]

[[fault]]
name = "grade_scan_heads_crossed"
build = "python3 tests/faults/swap_scan_heads.py build/lamprey_1100/reports/chains.txt build/lamprey_1100/final.v"
command = "make scan-shift-sim TOP_DIR=build/lamprey_1100 PARTITION_DIR=build/quadrant_1100 TOP_LEVEL=lamprey_1100 PARTITION_LEVEL=quadrant_1100 CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL shift top chain 0"
needs = ["build/quadrant_1100/final.v", "build/lamprey_1100/final.v", "build/lamprey_1100/reports/chains.txt"]
release = true

[[fault]]
name = "grade_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/lamprey_1100/final.v"
command = "make bist-netlist-sim TOP_DIR=build/lamprey_1100 PARTITION_DIR=build/quadrant_1100 TOP_LEVEL=lamprey_1100 PARTITION_LEVEL=quadrant_1100 CORE_PERIOD_NS=0.909 TOP_SRAMS=5 CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant_1100/final.v", "build/lamprey_1100/final.v"]
release = true

[[fault]]
name = "grade_lane_hold_buffers_lost"
build = "python3 tests/faults/hold_buffers_lost.py build/lamprey_1100 'lane1_data\\[\\d+\\]'"
command = "make flat-timing TOP_DIR=build/lamprey_1100 PARTITION_DIR=build/quadrant_1100 TOP_LEVEL=lamprey_1100 PARTITION_LEVEL=quadrant_1100 CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL flat hold func FF"
needs = ["build/quadrant_1100/final.v", "build/lamprey_1100/final.v", "build/quadrant_1100/final_*.spef", "build/lamprey_1100/final_*.spef"]
release = true

[[fault]]
name = "grade_channel_widened"
build = "python3 tests/faults/widen_channel.py build/lamprey_1100/final.def 1"
command = "make level-figures TOP_DIR=build/lamprey_1100 PARTITION_DIR=build/quadrant_1100 TOP_LEVEL=lamprey_1100 PARTITION_LEVEL=quadrant_1100 CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL channel north"
needs = ["build/quadrant_1100/final.v", "build/lamprey_1100/final.v", "build/quadrant_1100/final.def", "build/lamprey_1100/final.def", "build/quadrant_1100/final_*.spef", "build/lamprey_1100/final_*.spef"]
release = true

# scan_en in test, driven by the tester with the other inputs
[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]
