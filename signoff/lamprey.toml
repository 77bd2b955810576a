include = ["signoff/lamprey.limits.toml", "signoff/lamprey_common.toml", "signoff/lamprey_bumps.toml", "signoff/lamprey_$workload.toml"]
design = "designs/lamprey.json"

[vars]
build = "build"
# the partition's level and the constraints' folder
partition = "quadrant"
constraints = "lamprey"
# power workload: func, or shift for the second power configuration
workload = "func"

[files]
synth = "$build/lamprey/synth/netlist.v"
def = "$build/lamprey/final.def"
gds = "$build/lamprey/final.gds"

# lane fifo pointers and drop count
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.write_gray*", "u_lane_fifo*.read_gray*", "u_lane_fifo*.drop_gray*"]
reason = "Gray-coded write and read pointers and drop count, one bit changing at a time"

# the project's own checks, each seen to fail on damage that a regression could cause
[[fault]]
name = "stream_valid_without_reset"
patch = "tests/faults/stream_valid_reset.patch"
command = "make xcheck"
says = "XCHECK stream control is unknown"

[[fault]]
name = "partition_slid_onto_neighbour"
build = "make --no-print-directory --eval 'partition-slid: ; $(call pnr_env,lamprey) MACRO=u_quadrant1 MICRONS=12 $(PNR) -exit tests/faults/slide_macro.tcl' partition-slid"
command = "make check-lamprey"
says = "FAIL macros: u_quadrant1 overlaps u_quadrant0"
needs = ["build/quadrant/synth/netlist.v", "build/quadrant/*.odb", "build/quadrant/*.def", "build/lamprey/synth/netlist.v", "build/lamprey/floorplan.*", "build/lamprey/scan.*", "build/lamprey/place.*", "build/lamprey/stitch.*", "build/lamprey/placed.*"]

[[fault]]
name = "partition_not_mirrored"
build = "python3 tests/faults/turn_macro.py build/lamprey/placed.def u_quadrant1 N"
command = "make check-lamprey"
says = "FAIL orientation u_quadrant1: R0, planned MY"
needs = ["build/quadrant/synth/netlist.v", "build/quadrant/*.odb", "build/quadrant/*.def", "build/lamprey/synth/netlist.v", "build/lamprey/floorplan.*", "build/lamprey/scan.*", "build/lamprey/place.*", "build/lamprey/stitch.*", "build/lamprey/placed.*"]

[[fault]]
name = "top_scan_heads_crossed"
build = "python3 tests/faults/swap_scan_heads.py build/lamprey/reports/chains.txt build/lamprey/final.v"
command = "make scan-shift-sim CHECKS=build/checks/fault"
says = "FAIL shift top chain 0"
needs = ["build/quadrant/final.v", "build/lamprey/final.v"]
release = true

[[fault]]
name = "top_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/lamprey/final.v"
command = "make bist-netlist-sim CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant/final.v", "build/lamprey/final.v"]
release = true

[[fault]]
name = "lane_hold_buffers_lost"
build = "python3 tests/faults/hold_buffers_lost.py build/lamprey 'lane1_data\\[\\d+\\]'"
command = "make flat-timing CHECKS=build/checks/fault"
says = "FAIL flat hold func FF"
needs = ["build/quadrant/final.v", "build/lamprey/final.v", "build/quadrant/final_*.spef", "build/lamprey/final_*.spef"]
release = true

[[fault]]
name = "channel_widened"
build = "python3 tests/faults/widen_channel.py build/lamprey/final.def 1"
command = "make level-figures CHECKS=build/checks/fault"
says = "FAIL channel north"
needs = ["build/quadrant/final.v", "build/lamprey/final.v", "build/quadrant/final.def", "build/lamprey/final.def", "build/quadrant/final_*.spef", "build/lamprey/final_*.spef"]
release = true

# scan_en in test, driven by the tester with the other inputs
[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]
