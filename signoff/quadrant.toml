include = ["signoff/quadrant.limits.toml", "signoff/quadrant_$workload.toml"]
design = "designs/quadrant.json"

[vars]
build = "build"
# power workload: func, or shift for the second power configuration
workload = "func"

[files]
synth = "$build/quadrant/synth/netlist.v"
def = "$build/quadrant/final.def"
gds = "$build/quadrant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quadrant/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/quadrant/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/quadrant/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant/shift.sdc"]

# boundary paths have 1 ns in every mode, of which the top takes 300 ps
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lef = "$build/macros/fakeregfile_128x64.lef"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the quadrant's clock arrives gated from the top and its reset is synchronous, so nothing inside depends on test mode; the pin keeps the interface's port list"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# the project's own checks, each seen to fail on damage that a regression could cause
[[fault]]
name = "regfile_slid_onto_bank"
build = "make --no-print-directory --eval 'regfile-slid: ; $(call pnr_env,quadrant) MACRO=u_pool_map.u_regfile.u_ram MICRONS=8 $(PNR) -exit tests/faults/slide_macro.tcl' regfile-slid"
command = "make check-quadrant"
says = "FAIL macros: u_pool_map.u_regfile.u_ram overlaps"
needs = ["build/quadrant/synth/netlist.v", "build/quadrant/floorplan.*", "build/quadrant/scan.*", "build/quadrant/place.*", "build/quadrant/stitch.*", "build/quadrant/placed.*"]

[[fault]]
name = "regfile_turned_r90"
build = "python3 tests/faults/turn_macro.py build/quadrant/placed.def u_pool_map.u_regfile.u_ram W"
command = "make check-floorplan-quadrant"
says = "FAIL orientation u_pool_map.u_regfile.u_ram: R90"
needs = ["build/quadrant/synth/netlist.v", "build/quadrant/floorplan.*", "build/quadrant/scan.*", "build/quadrant/place.*", "build/quadrant/stitch.*", "build/quadrant/placed.*"]

[[fault]]
name = "scan_heads_crossed_in_placement"
build = "python3 tests/faults/swap_scan_heads.py build/quadrant/reports/chains.txt build/quadrant/placed.def"
command = "make check-floorplan-quadrant"
says = "FAIL chain 0"
needs = ["build/quadrant/synth/netlist.v", "build/quadrant/floorplan.*", "build/quadrant/scan.*", "build/quadrant/place.*", "build/quadrant/stitch.*", "build/quadrant/placed.*"]

[[fault]]
name = "scan_heads_crossed_in_netlist"
build = "python3 tests/faults/swap_scan_heads.py build/quadrant/reports/chains.txt build/quadrant/final.v"
command = "make scan-shift-sim CHECKS=build/checks/fault"
says = "FAIL shift quadrant chain 0"
needs = ["build/quadrant/final.v", "build/lamprey/final.v"]
release = true

[[fault]]
name = "memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/quadrant/final.v"
command = "make bist-netlist-sim CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant/final.v", "build/lamprey/final.v"]
release = true

[[fault]]
name = "gates_on_slvt"
build = "python3 tests/faults/slvt_logic.py build/quadrant/final.def"
command = "make level-figures CHECKS=build/checks/fault"
says = "FAIL slvt share quadrant"
needs = ["build/quadrant/final.v", "build/lamprey/final.v", "build/quadrant/final.def", "build/lamprey/final.def", "build/quadrant/final_*.spef", "build/lamprey/final_*.spef"]
release = true
