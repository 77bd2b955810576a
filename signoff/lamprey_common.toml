[[mode]]
name = "func"
sdc = ["constraints/$constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/$constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/$constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/$constraints/shift.sdc"]

# bist status outputs take the stream's budget
[[timing.port]]
name = "mbist_done"
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mbist_fail"
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

# scan data outside test, timed at mid-cycle against the core clock
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.5, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.5, 0.5]

# in test every pin is timed against the forwarded scan_clk: the tester drives inputs 1.0 to 2.0 ns
# after its edge and strobes outputs 1.0 ns before the next one with 100 ps of setup and hold; each level
# gives scan_en's window itself
[[timing.port]]
name = "lane*"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]

[[timing.port]]
name = "m_axis_*"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]
output_ns = [0.9, 1.1]

[[timing.port]]
name = "reg_*"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]
output_ns = [0.9, 1.1]

[[timing.port]]
name = "mbist_done"
modes = ["capture", "shift"]
output_ns = [0.9, 1.1]

[[timing.port]]
name = "mbist_fail"
modes = ["capture", "shift"]
output_ns = [0.9, 1.1]

[[timing.port]]
name = "scan_in*"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture", "shift"]
output_ns = [0.9, 1.1]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lef = "$build/macros/fakeregfile_128x64.lef"

[[macro]]
name = "quadrant"
lef = "$build/$partition/views/quadrant.lef"
report = "$build/signoff/$partition/report.json"
gds = "$build/$partition/final.gds"
lib = { slow = "$build/$partition/views/quadrant_slow.lib", typical = "$build/$partition/views/quadrant_typical.lib", fast = "$build/$partition/views/quadrant_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the top's own four chains are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["u_scan_retime.g_lockup*.u_lockup.u_latch"]
reason = "lockup latches on the chain heads into quadrant 0, which shifts on the same phase as the heads"

[[allow]]
what = "unread_input"
names = ["lane*_data[29]", "lane*_data[30]", "lane*_data[31]"]
reason = "bits 31 to 29 of a group event word are ignored, as the specification's group event word table states"

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 20 bits, so write data bits 31 to 20 are ignored, as the interface's register table states"

# scan data
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "a chain of the top may end on a flop of any domain, wherever the stitching puts it; scan_out is read only while shifting, when every top register runs on phase 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sensor_n", "rst_reg_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sensor_n", "rst_reg_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers pass the raw reset to the logic, which is then clocked by the tester's phases"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "an outside pin, synchronized on the core clock before its rising edge is taken"

# lane fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.live*", "u_lane_fifo*.sensor_up*", "u_lane_fifo*.core_ready*"]
reason = "levels of the flush handshake, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo*.entry*"]
reason = "a fifo word is read only after the write pointer that covers it has crossed"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*", "u_reg_port.done*"]
reason = "four-phase request and done levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write*", "u_reg_port.access_addr*", "u_reg_port.access_wdata*", "u_reg_file.access_rdata*"]
reason = "held from before the level that qualifies them until after the reply"
