# the spare top keeps the grade's outline and grid, which are release 1.2's, so the bumps' feed points are release 1.2's
include = ["signoff/lamprey_spare.limits.toml", "signoff/lamprey_common.toml", "signoff/lamprey_compact_bumps.toml", "signoff/lamprey_spare_$workload.toml"]
name = "lamprey-spare"
design = "designs/lamprey_spare.json"

[vars]
build = "build"
# the partition's level and the constraints' folder
partition = "quadrant_spare"
constraints = "lamprey_spare"
# power workload: func, or shift for the second power configuration
workload = "func"

# release 1.4: the grade's top laid out again with spare groups, on the spare partition
[files]
synth = "$build/lamprey_spare/synth/netlist.v"
def = "$build/lamprey_spare/final.def"
gds = "$build/lamprey_spare/final.gds"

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

# the project's own checks on the spare layouts and the spare levels' rtl copy, each seen to fail on damage
# that a regression could cause
# the grade's stream module exists only in the rtl copies, so these patch the spare levels' copy
[[fault]]
name = "spare_stream_valid_without_reset"
build = "make --no-print-directory spare-rtl && patch -d build/spare -p1 --batch < tests/faults/grade_stream_valid_reset.patch"
command = "make xcheck XCHECK_DESIGN=designs/lamprey_spare.json"
says = "XCHECK stream control is unknown"

[[fault]]
name = "spare_mends_undone"
build = "make --no-print-directory spare-rtl && patch -R -d build/spare -p1 --batch < spare/rtl.patch"
command = "make defects-bench"
says = "FAIL defects rate"

[[fault]]
name = "spare_stream_last_beat_early"
build = "make --no-print-directory spare-rtl && patch -d build/spare -p1 --batch < tests/faults/grade_stream_tlast_early.patch"
command = "make stream-bench BENCH_RTL_DIR=build/spare"
says = "FAIL stream ready_high"

[[fault]]
name = "spare_write_buffer_entry_stale"
build = "make --no-print-directory spare-rtl && patch -d build/spare -p1 --batch < tests/faults/grade_write_buffer_entry_stale.patch"
command = "make write-buffer-bench BENCH_RTL_DIR=build/spare"
says = "FAIL write buffer posts"

[[fault]]
name = "spare_partition_slid_onto_neighbour"
build = "make --no-print-directory --eval 'partition-slid: ; $(call pnr_env,lamprey_spare) MACRO=u_quadrant1 MICRONS=12 $(PNR) -exit tests/faults/slide_macro.tcl' partition-slid"
command = "make --no-print-directory -o build/lamprey_spare/placed.odb build/lamprey_spare/reports/check.txt"
says = "FAIL macros: u_quadrant1 overlaps u_quadrant0"
needs = ["build/quadrant_spare/views/*", "build/lamprey_spare/placed.*"]

[[fault]]
name = "spare_window_half_turned"
build = "python3 tests/faults/turn_macro.py build/lamprey_spare/placed.def u_frame.u_window_buffer.u_ram_high W"
# the check's log shows only its last lines on a failure, and the SRAMs' orientations come early in it
command = "make --no-print-directory -o build/lamprey_spare/placed.odb build/lamprey_spare/reports/floorplan_check.txt || { grep '^FAIL' build/lamprey_spare/reports/floorplan_check.txt; false; }"
says = "FAIL orientation u_frame.u_window_buffer.u_ram_high: R90"
needs = ["build/quadrant_spare/views/*", "build/lamprey_spare/placed.*"]

[[fault]]
name = "spare_scan_heads_crossed"
build = "python3 tests/faults/swap_scan_heads.py build/lamprey_spare/reports/chains.txt build/lamprey_spare/final.v"
command = "make scan-shift-sim TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL shift top chain 0"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v", "build/lamprey_spare/reports/chains.txt"]
release = true

[[fault]]
name = "spare_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/lamprey_spare/final.v"
command = "make bist-netlist-sim TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 TOP_SRAMS=5 CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v"]
release = true

[[fault]]
name = "spare_lane_hold_buffers_lost"
build = "python3 tests/faults/hold_buffers_lost.py build/lamprey_spare 'lane1_data\\[\\d+\\]'"
command = "make flat-timing TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL flat hold func FF"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v", "build/quadrant_spare/final_*.spef", "build/lamprey_spare/final_*.spef"]
release = true

[[fault]]
name = "spare_channel_widened"
build = "python3 tests/faults/widen_channel.py build/lamprey_spare/final.def 1"
command = "make level-figures TOP_DIR=build/lamprey_spare PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL channel north"
needs = ["build/quadrant_spare/final.v", "build/lamprey_spare/final.v", "build/quadrant_spare/final.def", "build/lamprey_spare/final.def", "build/quadrant_spare/final_*.spef", "build/lamprey_spare/final_*.spef"]
release = true

[[fault]]
name = "spare_coupling_strong_net"
build = "python3 tests/faults/coupling_spef_bad.py build/lamprey_spare build/lamprey_spare"
command = "make coupling-screen COUPLING_LEVEL=lamprey_spare CHECKS=build/checks/fault"
says = "FAIL coupling setup func"
needs = ["build/lamprey_spare/final.v", "build/lamprey_spare/final_*.spef", "build/quadrant_spare/views/*"]
release = true

# scan_en in test, driven between phase 3 and the next phase 0, 2.95 to 3.15 core periods after the scan_clk
# edge, as the spare top's test constraints give it
[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [2.682, 2.863]
