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
