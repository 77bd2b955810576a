# the spare top keeps the grade's outline and grid, which are release 1.2's, so the bumps' feed points are release 1.2's
include = ["signoff/lamprey_spare.limits.toml", "signoff/lamprey_common.toml", "signoff/lamprey_compact_bumps.toml", "signoff/lamprey_spare_$workload.toml"]
name = "lamprey-reopen"
design = "designs/lamprey_reopen.json"

[vars]
build = "build"
# the partition's level and the constraints' folder
partition = "quadrant_spare"
constraints = "lamprey_spare"
# power workload: func, or shift for the second power configuration
workload = "func"

# release 1.5: the lane writers' reopening by handshake, a metal-only change on release 1.4's routed top
[files]
synth = "$build/lamprey_reopen/synth/netlist.v"
def = "$build/lamprey_reopen/final.def"
gds = "$build/lamprey_reopen/final.gds"

[frozen]
start = "$build/lamprey_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the mend uses only spare cells of release 1.4's top and repoints the pins of three design registers and eight gates, so every cell stays where it was and only the wiring from V1 up changes"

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

# lost-core flag
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.core_lost*"]
reason = "a level of the reopening handshake, held by the writer until it has seen the core's ready flag low, which the core holds low while it sees this flag"

# the metal-only change adds and removes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the grade's output stage under every ready pattern and a core reset in mid-window, on the stream module
# alone with the window buffer's read and write behaviour modelled around it
[[extra_bench]]
top = "stream_tb"
files = ["grade/tb/stream_tb.sv"]
plusargs = ["+test=ready_high +first_beat_cycles=3", "+test=ready_low_first_beat", "+test=ready_toggle", "+test=ready_random +seed=1", "+test=ready_random +seed=2", "+test=core_reset"]

# the project's own checks on the changed top and its rtl copy, each seen to fail on damage that a regression
# could cause
[[fault]]
name = "reopen_mend_undone"
build = "make --no-print-directory reopen-rtl && patch -R -d build/reopen -p1 --batch < reopen/rtl.patch"
command = "make reopen-bench"
says = "FAIL reopen pulse"

[[fault]]
name = "reopen_used_spares_unnamed"
build = "sed -i 's/^spares used: .*/spares used: spare_g06_flop_0, spare_g06_flop_1, spare_g06_and2_0/' build/lamprey_reopen/reports/metal_eco.txt"
command = "make spare-check TOP_DIR=build/lamprey_reopen PARTITION_DIR=build/quadrant_spare CHECKS=build/checks/fault"
says = "FAIL spare outputs lamprey_reopen: 9 outputs of free spares connected"
needs = ["build/quadrant_spare/final.def", "build/quadrant_spare/final.v", "build/quadrant_spare/reports/spares.txt", "build/lamprey_reopen/final.def", "build/lamprey_reopen/final.v", "build/lamprey_reopen/reports/*"]

[[fault]]
name = "reopen_scan_heads_crossed"
build = "python3 tests/faults/swap_scan_heads.py build/lamprey_reopen/reports/chains.txt build/lamprey_reopen/final.v"
command = "make scan-shift-sim TOP_DIR=build/lamprey_reopen PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL shift top chain 0"
needs = ["build/quadrant_spare/final.v", "build/lamprey_reopen/final.v", "build/lamprey_reopen/reports/chains.txt"]
release = true

[[fault]]
name = "reopen_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/lamprey_reopen/final.v"
command = "make bist-netlist-sim TOP_DIR=build/lamprey_reopen PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 TOP_SRAMS=5 CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant_spare/final.v", "build/lamprey_reopen/final.v"]
release = true

[[fault]]
name = "reopen_lane_hold_buffers_lost"
build = "python3 tests/faults/hold_buffers_lost.py build/lamprey_reopen 'lane1_data\\[\\d+\\]'"
command = "make flat-timing TOP_DIR=build/lamprey_reopen PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL flat hold func FF"
needs = ["build/quadrant_spare/final.v", "build/lamprey_reopen/final.v", "build/quadrant_spare/final_*.spef", "build/lamprey_reopen/final_*.spef"]
release = true

[[fault]]
name = "reopen_channel_widened"
build = "python3 tests/faults/widen_channel.py build/lamprey_reopen/final.def 1"
command = "make level-figures TOP_DIR=build/lamprey_reopen PARTITION_DIR=build/quadrant_spare TOP_LEVEL=lamprey_spare PARTITION_LEVEL=quadrant_spare CORE_PERIOD_NS=0.909 CHECKS=build/checks/fault"
says = "FAIL channel north"
needs = ["build/quadrant_spare/final.v", "build/lamprey_reopen/final.v", "build/quadrant_spare/final.def", "build/lamprey_reopen/final.def", "build/quadrant_spare/final_*.spef", "build/lamprey_reopen/final_*.spef"]
release = true

# scan_en in test, driven between phase 3 and the next phase 0, 2.95 to 3.15 core periods after the scan_clk
# edge, as the spare top's test constraints give it
[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [2.682, 2.863]
