[[mode]]
name = "func"
sdc = ["constraints/lamprey/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lamprey/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lamprey/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamprey/shift.sdc"]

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
# after its edge and strobes outputs 1.0 ns before the next one with 100 ps of setup and hold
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
name = "scan_en"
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
lef = "$build/quadrant/views/quadrant.lef"
gds = "$build/quadrant/final.gds"
lib = { slow = "$build/quadrant/views/quadrant_slow.lib", typical = "$build/quadrant/views/quadrant_typical.lib", fast = "$build/quadrant/views/quadrant_fast.lib" }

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
from = ["u_lane_fifo*.write_gray*", "u_lane_fifo*.read_gray*", "u_lane_fifo*.drop_gray*"]
reason = "Gray-coded write and read pointers and drop count, one bit changing at a time"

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

[power]
# bump feed points on M9, VDD and VSS in a checkerboard at a 50 um pitch, generated by
# scripts/bump_sources.py from the routed top (make power-sources) whenever its die or grid changes
sources.VDD = [
  ["M9", 39.375, 23.600],
  ["M9", 39.375, 27.600],
  ["M9", 39.375, 31.600],
  ["M9", 39.375, 35.600],
  ["M9", 39.375, 39.600],
  ["M9", 33.125, 23.600],
  ["M9", 33.125, 27.600],
  ["M9", 33.125, 31.600],
  ["M9", 33.125, 35.600],
  ["M9", 33.125, 39.600],
  ["M9", 26.875, 23.600],
  ["M9", 26.875, 27.600],
  ["M9", 26.875, 31.600],
  ["M9", 26.875, 35.600],
  ["M9", 26.875, 39.600],
  ["M9", 39.375, 123.600],
  ["M9", 39.375, 127.600],
  ["M9", 39.375, 131.600],
  ["M9", 39.375, 135.600],
  ["M9", 39.375, 139.600],
  ["M9", 33.125, 123.600],
  ["M9", 33.125, 127.600],
  ["M9", 33.125, 131.600],
  ["M9", 33.125, 135.600],
  ["M9", 33.125, 139.600],
  ["M9", 26.875, 123.600],
  ["M9", 26.875, 127.600],
  ["M9", 26.875, 131.600],
  ["M9", 26.875, 135.600],
  ["M9", 26.875, 139.600],
  ["M9", 39.375, 223.600],
  ["M9", 39.375, 227.600],
  ["M9", 39.375, 231.600],
  ["M9", 39.375, 235.600],
  ["M9", 39.375, 239.600],
  ["M9", 33.125, 223.600],
  ["M9", 33.125, 227.600],
  ["M9", 33.125, 231.600],
  ["M9", 33.125, 235.600],
  ["M9", 33.125, 239.600],
  ["M9", 26.875, 223.600],
  ["M9", 26.875, 227.600],
  ["M9", 26.875, 231.600],
  ["M9", 26.875, 235.600],
  ["M9", 26.875, 239.600],
  ["M9", 89.375, 73.600],
  ["M9", 89.375, 77.600],
  ["M9", 89.375, 81.600],
  ["M9", 89.375, 85.600],
  ["M9", 89.375, 89.600],
  ["M9", 83.125, 73.600],
  ["M9", 83.125, 77.600],
  ["M9", 83.125, 81.600],
  ["M9", 83.125, 85.600],
  ["M9", 83.125, 89.600],
  ["M9", 76.875, 73.600],
  ["M9", 76.875, 77.600],
  ["M9", 76.875, 81.600],
  ["M9", 76.875, 85.600],
  ["M9", 76.875, 89.600],
  ["M9", 89.375, 173.600],
  ["M9", 89.375, 177.600],
  ["M9", 89.375, 181.600],
  ["M9", 89.375, 185.600],
  ["M9", 89.375, 189.600],
  ["M9", 83.125, 173.600],
  ["M9", 83.125, 177.600],
  ["M9", 83.125, 181.600],
  ["M9", 83.125, 185.600],
  ["M9", 83.125, 189.600],
  ["M9", 76.875, 173.600],
  ["M9", 76.875, 177.600],
  ["M9", 76.875, 181.600],
  ["M9", 76.875, 185.600],
  ["M9", 76.875, 189.600],
  ["M9", 89.375, 273.600],
  ["M9", 89.375, 277.600],
  ["M9", 89.375, 281.600],
  ["M9", 89.375, 285.600],
  ["M9", 89.375, 289.600],
  ["M9", 83.125, 273.600],
  ["M9", 83.125, 277.600],
  ["M9", 83.125, 281.600],
  ["M9", 83.125, 285.600],
  ["M9", 83.125, 289.600],
  ["M9", 76.875, 273.600],
  ["M9", 76.875, 277.600],
  ["M9", 76.875, 281.600],
  ["M9", 76.875, 285.600],
  ["M9", 76.875, 289.600],
  ["M9", 139.375, 23.600],
  ["M9", 139.375, 27.600],
  ["M9", 139.375, 31.600],
  ["M9", 139.375, 35.600],
  ["M9", 139.375, 39.600],
  ["M9", 133.125, 23.600],
  ["M9", 133.125, 27.600],
  ["M9", 133.125, 31.600],
  ["M9", 133.125, 35.600],
  ["M9", 133.125, 39.600],
  ["M9", 126.875, 23.600],
  ["M9", 126.875, 27.600],
  ["M9", 126.875, 31.600],
  ["M9", 126.875, 35.600],
  ["M9", 126.875, 39.600],
  ["M9", 139.375, 123.600],
  ["M9", 139.375, 127.600],
  ["M9", 139.375, 131.600],
  ["M9", 139.375, 135.600],
  ["M9", 139.375, 139.600],
  ["M9", 133.125, 123.600],
  ["M9", 133.125, 127.600],
  ["M9", 133.125, 131.600],
  ["M9", 133.125, 135.600],
  ["M9", 133.125, 139.600],
  ["M9", 126.875, 123.600],
  ["M9", 126.875, 127.600],
  ["M9", 126.875, 131.600],
  ["M9", 126.875, 135.600],
  ["M9", 126.875, 139.600],
  ["M9", 139.375, 223.600],
  ["M9", 139.375, 227.600],
  ["M9", 139.375, 231.600],
  ["M9", 139.375, 235.600],
  ["M9", 139.375, 239.600],
  ["M9", 133.125, 223.600],
  ["M9", 133.125, 227.600],
  ["M9", 133.125, 231.600],
  ["M9", 133.125, 235.600],
  ["M9", 133.125, 239.600],
  ["M9", 126.875, 223.600],
  ["M9", 126.875, 227.600],
  ["M9", 126.875, 231.600],
  ["M9", 126.875, 235.600],
  ["M9", 126.875, 239.600],
  ["M9", 189.375, 73.600],
  ["M9", 189.375, 77.600],
  ["M9", 189.375, 81.600],
  ["M9", 189.375, 85.600],
  ["M9", 189.375, 89.600],
  ["M9", 183.125, 73.600],
  ["M9", 183.125, 77.600],
  ["M9", 183.125, 81.600],
  ["M9", 183.125, 85.600],
  ["M9", 183.125, 89.600],
  ["M9", 176.875, 73.600],
  ["M9", 176.875, 77.600],
  ["M9", 176.875, 81.600],
  ["M9", 176.875, 85.600],
  ["M9", 176.875, 89.600],
  ["M9", 189.375, 173.600],
  ["M9", 189.375, 177.600],
  ["M9", 189.375, 181.600],
  ["M9", 189.375, 185.600],
  ["M9", 189.375, 189.600],
  ["M9", 183.125, 173.600],
  ["M9", 183.125, 177.600],
  ["M9", 183.125, 181.600],
  ["M9", 183.125, 185.600],
  ["M9", 183.125, 189.600],
  ["M9", 176.875, 173.600],
  ["M9", 176.875, 177.600],
  ["M9", 176.875, 181.600],
  ["M9", 176.875, 185.600],
  ["M9", 176.875, 189.600],
  ["M9", 189.375, 273.600],
  ["M9", 189.375, 277.600],
  ["M9", 189.375, 281.600],
  ["M9", 189.375, 285.600],
  ["M9", 189.375, 289.600],
  ["M9", 183.125, 273.600],
  ["M9", 183.125, 277.600],
  ["M9", 183.125, 281.600],
  ["M9", 183.125, 285.600],
  ["M9", 183.125, 289.600],
  ["M9", 176.875, 273.600],
  ["M9", 176.875, 277.600],
  ["M9", 176.875, 281.600],
  ["M9", 176.875, 285.600],
  ["M9", 176.875, 289.600],
]
sources.VSS = [
  ["M9", 36.250, 73.600],
  ["M9", 36.250, 77.600],
  ["M9", 36.250, 81.600],
  ["M9", 36.250, 85.600],
  ["M9", 36.250, 89.600],
  ["M9", 30.000, 73.600],
  ["M9", 30.000, 77.600],
  ["M9", 30.000, 81.600],
  ["M9", 30.000, 85.600],
  ["M9", 30.000, 89.600],
  ["M9", 23.750, 73.600],
  ["M9", 23.750, 77.600],
  ["M9", 23.750, 81.600],
  ["M9", 23.750, 85.600],
  ["M9", 23.750, 89.600],
  ["M9", 36.250, 173.600],
  ["M9", 36.250, 177.600],
  ["M9", 36.250, 181.600],
  ["M9", 36.250, 185.600],
  ["M9", 36.250, 189.600],
  ["M9", 30.000, 173.600],
  ["M9", 30.000, 177.600],
  ["M9", 30.000, 181.600],
  ["M9", 30.000, 185.600],
  ["M9", 30.000, 189.600],
  ["M9", 23.750, 173.600],
  ["M9", 23.750, 177.600],
  ["M9", 23.750, 181.600],
  ["M9", 23.750, 185.600],
  ["M9", 23.750, 189.600],
  ["M9", 36.250, 273.600],
  ["M9", 36.250, 277.600],
  ["M9", 36.250, 281.600],
  ["M9", 36.250, 285.600],
  ["M9", 36.250, 289.600],
  ["M9", 30.000, 273.600],
  ["M9", 30.000, 277.600],
  ["M9", 30.000, 281.600],
  ["M9", 30.000, 285.600],
  ["M9", 30.000, 289.600],
  ["M9", 23.750, 273.600],
  ["M9", 23.750, 277.600],
  ["M9", 23.750, 281.600],
  ["M9", 23.750, 285.600],
  ["M9", 23.750, 289.600],
  ["M9", 86.250, 23.600],
  ["M9", 86.250, 27.600],
  ["M9", 86.250, 31.600],
  ["M9", 86.250, 35.600],
  ["M9", 86.250, 39.600],
  ["M9", 80.000, 23.600],
  ["M9", 80.000, 27.600],
  ["M9", 80.000, 31.600],
  ["M9", 80.000, 35.600],
  ["M9", 80.000, 39.600],
  ["M9", 73.750, 23.600],
  ["M9", 73.750, 27.600],
  ["M9", 73.750, 31.600],
  ["M9", 73.750, 35.600],
  ["M9", 73.750, 39.600],
  ["M9", 86.250, 123.600],
  ["M9", 86.250, 127.600],
  ["M9", 86.250, 131.600],
  ["M9", 86.250, 135.600],
  ["M9", 86.250, 139.600],
  ["M9", 80.000, 123.600],
  ["M9", 80.000, 127.600],
  ["M9", 80.000, 131.600],
  ["M9", 80.000, 135.600],
  ["M9", 80.000, 139.600],
  ["M9", 73.750, 123.600],
  ["M9", 73.750, 127.600],
  ["M9", 73.750, 131.600],
  ["M9", 73.750, 135.600],
  ["M9", 73.750, 139.600],
  ["M9", 86.250, 223.600],
  ["M9", 86.250, 227.600],
  ["M9", 86.250, 231.600],
  ["M9", 86.250, 235.600],
  ["M9", 86.250, 239.600],
  ["M9", 80.000, 223.600],
  ["M9", 80.000, 227.600],
  ["M9", 80.000, 231.600],
  ["M9", 80.000, 235.600],
  ["M9", 80.000, 239.600],
  ["M9", 73.750, 223.600],
  ["M9", 73.750, 227.600],
  ["M9", 73.750, 231.600],
  ["M9", 73.750, 235.600],
  ["M9", 73.750, 239.600],
  ["M9", 136.250, 73.600],
  ["M9", 136.250, 77.600],
  ["M9", 136.250, 81.600],
  ["M9", 136.250, 85.600],
  ["M9", 136.250, 89.600],
  ["M9", 130.000, 73.600],
  ["M9", 130.000, 77.600],
  ["M9", 130.000, 81.600],
  ["M9", 130.000, 85.600],
  ["M9", 130.000, 89.600],
  ["M9", 123.750, 73.600],
  ["M9", 123.750, 77.600],
  ["M9", 123.750, 81.600],
  ["M9", 123.750, 85.600],
  ["M9", 123.750, 89.600],
  ["M9", 136.250, 173.600],
  ["M9", 136.250, 177.600],
  ["M9", 136.250, 181.600],
  ["M9", 136.250, 185.600],
  ["M9", 136.250, 189.600],
  ["M9", 130.000, 173.600],
  ["M9", 130.000, 177.600],
  ["M9", 130.000, 181.600],
  ["M9", 130.000, 185.600],
  ["M9", 130.000, 189.600],
  ["M9", 123.750, 173.600],
  ["M9", 123.750, 177.600],
  ["M9", 123.750, 181.600],
  ["M9", 123.750, 185.600],
  ["M9", 123.750, 189.600],
  ["M9", 136.250, 273.600],
  ["M9", 136.250, 277.600],
  ["M9", 136.250, 281.600],
  ["M9", 136.250, 285.600],
  ["M9", 136.250, 289.600],
  ["M9", 130.000, 273.600],
  ["M9", 130.000, 277.600],
  ["M9", 130.000, 281.600],
  ["M9", 130.000, 285.600],
  ["M9", 130.000, 289.600],
  ["M9", 123.750, 273.600],
  ["M9", 123.750, 277.600],
  ["M9", 123.750, 281.600],
  ["M9", 123.750, 285.600],
  ["M9", 123.750, 289.600],
  ["M9", 186.250, 23.600],
  ["M9", 186.250, 27.600],
  ["M9", 186.250, 31.600],
  ["M9", 186.250, 35.600],
  ["M9", 186.250, 39.600],
  ["M9", 180.000, 23.600],
  ["M9", 180.000, 27.600],
  ["M9", 180.000, 31.600],
  ["M9", 180.000, 35.600],
  ["M9", 180.000, 39.600],
  ["M9", 173.750, 23.600],
  ["M9", 173.750, 27.600],
  ["M9", 173.750, 31.600],
  ["M9", 173.750, 35.600],
  ["M9", 173.750, 39.600],
  ["M9", 186.250, 123.600],
  ["M9", 186.250, 127.600],
  ["M9", 186.250, 131.600],
  ["M9", 186.250, 135.600],
  ["M9", 186.250, 139.600],
  ["M9", 180.000, 123.600],
  ["M9", 180.000, 127.600],
  ["M9", 180.000, 131.600],
  ["M9", 180.000, 135.600],
  ["M9", 180.000, 139.600],
  ["M9", 173.750, 123.600],
  ["M9", 173.750, 127.600],
  ["M9", 173.750, 131.600],
  ["M9", 173.750, 135.600],
  ["M9", 173.750, 139.600],
  ["M9", 186.250, 223.600],
  ["M9", 186.250, 227.600],
  ["M9", 186.250, 231.600],
  ["M9", 186.250, 235.600],
  ["M9", 186.250, 239.600],
  ["M9", 180.000, 223.600],
  ["M9", 180.000, 227.600],
  ["M9", 180.000, 231.600],
  ["M9", 180.000, 235.600],
  ["M9", 180.000, 239.600],
  ["M9", 173.750, 223.600],
  ["M9", 173.750, 227.600],
  ["M9", 173.750, 231.600],
  ["M9", 173.750, 235.600],
  ["M9", 173.750, 239.600],
]
# end of the generated bump feed points
