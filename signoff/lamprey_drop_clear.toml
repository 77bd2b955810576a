include = ["signoff/lamprey.limits.toml", "signoff/lamprey_common.toml", "signoff/lamprey_bumps.toml", "signoff/lamprey_$workload.toml"]
name = "lamprey-drop-clear"
design = "designs/lamprey_drop_clear.json"

[vars]
build = "build"
# the partition's level and the constraints' folder
partition = "quadrant"
constraints = "lamprey"
# power workload: func, or shift for the second power configuration
workload = "func"

# release 1.1: the drop count clear, made as an ECO on release 1.0's final top
[files]
synth = "$build/lamprey_drop_clear/synth/netlist.v"
def = "$build/lamprey_drop_clear/final.def"
gds = "$build/lamprey_drop_clear/final.gds"

[frozen]
start = "$build/lamprey/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the clear is patched into release 1.0's routed top; every cell it does not replace stays where it was, and the cells excepted are the old cones of the drop counters and of the register file's write decode, which the ECO removes once the new cones drive their registers (the ECO report lists each)"
# the cells removed with the old cones, as the ECO report lists them
except = [
  "_25121_", "_25122_", "_25123_", "_25124_", "_25125_", "_25126_", "_25127_", "_25128_", "_25129_", "_25130_",
  "_25131_", "_25132_", "_25133_", "_25134_", "_25135_", "_25136_", "_25138_", "_25139_", "_25140_", "_25141_",
  "_25142_", "_25143_", "_25144_", "_25145_", "_25146_", "_25147_", "_25148_", "_25149_", "_25150_", "_25151_",
  "_25152_", "_25153_", "_25154_", "_25155_", "_25156_", "_25157_", "_25158_", "_25159_", "_25160_", "_25161_",
  "_25162_", "_25163_", "_25164_", "_25165_", "_25166_", "_25167_", "_25168_", "_25169_", "_25170_", "_25171_",
  "_25172_", "_25173_", "_25174_", "_25175_", "_25176_", "_25177_", "_25178_", "_25179_", "_25180_", "_25181_",
  "_25182_", "_25183_", "_25184_", "_25185_", "_25186_", "_25187_", "_25188_", "_25189_", "_25190_", "_25191_",
  "_25192_", "_25193_", "_25194_", "_25195_", "_25196_", "_25197_", "_25198_", "_25200_", "_25201_", "_25202_",
  "_25203_", "_25204_", "_25205_", "_25206_", "_25207_", "_25208_", "_25209_", "_25210_", "_25211_", "_25212_",
  "_25213_", "_25214_", "_25215_", "_25217_", "_25218_", "_25219_", "_25220_", "_25221_", "_25222_", "_25223_",
  "_25224_", "_25225_", "_25226_", "_25227_", "_25228_", "_25229_", "_25230_", "_25231_", "_25232_", "_25233_",
  "_25234_", "_25235_", "_25236_", "_25237_", "_25238_", "_25239_", "_25240_", "_25241_", "_25242_", "_25243_",
  "_25244_", "_25245_", "_25246_", "_25247_", "_25248_", "_25249_", "_25250_", "_25251_", "_25252_", "_25253_",
  "_25254_", "_25255_", "_25256_", "_25257_", "_25258_", "_25259_", "_25260_", "_25261_", "_25262_", "_25263_",
  "_25264_", "_25265_", "_25266_", "_25267_", "_25268_", "_25269_", "_25270_", "_25271_", "_25272_", "_25273_",
  "_25274_", "_25275_", "_25276_", "_25277_", "_25278_", "_25279_", "_25280_", "_25281_", "_25282_", "_25283_",
  "_25284_", "_25285_", "_25286_", "_25287_", "_25288_", "_25289_", "_25290_", "_25291_", "_25292_", "_25293_",
  "_25294_", "_25296_", "_25297_", "_25298_", "_25299_", "_25300_", "_25301_", "_25302_", "_25303_", "_25304_",
  "_25305_", "_25306_", "_25307_", "_25308_", "_25309_", "_25310_", "_25311_", "_25312_", "_25313_", "_25314_",
  "_25315_", "_25316_", "_25317_", "_25318_", "_25319_", "_25320_", "_25321_", "_25322_", "_25323_", "_25324_",
  "_25325_", "_25326_", "_25327_", "_25328_", "_25329_", "_25330_", "_25331_", "_25332_", "_25333_", "_25334_",
  "_25335_", "_25336_", "_25337_", "_25338_", "_25339_", "_25340_", "_25341_", "_25342_", "_25343_", "_25344_",
  "_25345_", "_25346_", "_25347_", "_25348_", "_25349_", "_25350_", "_25351_", "_25352_", "_25353_", "_25354_",
  "_25355_", "_25356_", "_25357_", "_25358_", "_25359_", "_25360_", "_25361_", "_25362_", "_25363_", "_25364_",
  "_25365_", "_25366_", "_25367_", "_25368_", "_25369_", "_25370_", "_25371_", "_25372_", "_25373_", "_25374_",
  "_25376_", "_25377_", "_25378_", "_25379_", "_25380_", "_25381_", "_25382_", "_25383_", "_25384_", "_25385_",
  "_25386_", "_25387_", "_25388_", "_25389_", "_25390_", "_25391_", "_25392_", "_25393_", "_25394_", "_25395_",
  "_25396_", "_25397_", "_25398_", "_25399_", "_25400_", "_25401_", "_25402_", "_25403_", "_25404_", "_25405_",
  "_25406_", "_25407_", "_25408_", "_25409_", "_25410_", "_25411_", "_25412_", "_25413_", "_25414_", "_25415_",
  "_25416_", "_25417_", "_25418_", "_25419_", "_25420_", "_25421_", "_25422_", "_25423_", "_25424_", "_25425_",
  "_25426_", "_25427_", "_25428_", "_25429_", "_25430_", "_25431_", "_25432_", "_25433_", "_25434_", "_25435_",
  "_25436_", "_25437_", "_25523_", "_25524_", "_25526_", "_25528_", "_25529_", "_25530_", "_25532_", "_25533_",
  "_25535_", "_25537_", "_25538_", "_25540_", "_25541_", "_25543_", "_25544_", "_25546_", "_25547_", "_25549_",
  "_25550_", "_25552_", "_25553_", "_25555_", "_25556_", "_25558_", "_25559_", "_25561_", "_25563_", "_25564_",
  "_25566_", "_25568_", "_25569_", "_25571_", "_25573_", "_25574_", "_25576_", "_25577_", "_25578_", "_25580_",
  "_25581_", "_25583_", "_25585_", "_25586_", "_25588_", "_25589_", "_25591_", "_25592_", "_25594_", "_25595_",
  "_25597_", "_25598_", "_25600_", "_25601_", "_25603_", "_25604_", "_25606_", "_25607_", "_25609_", "_25611_",
  "_25613_", "_25614_", "_25616_", "_25618_", "_25619_", "_25621_", "_25622_", "_25623_", "_25625_", "_25627_",
  "_25628_", "_25630_", "_25631_", "_25633_", "_25634_", "_25636_", "_25637_", "_25639_", "_25640_", "_25642_",
  "_25643_", "_25645_", "_25646_", "_25648_", "_25649_", "_25651_", "_25652_", "_25654_", "_25656_", "_25658_",
  "_25659_", "_25661_", "_25662_", "_25664_", "_25665_", "_25667_", "_25669_", "_25670_", "_25672_", "_25673_",
  "_25675_", "_25676_", "_25678_", "_25679_", "_25681_", "_25682_", "_25684_", "_25685_", "_25687_", "_25688_",
  "_25690_", "_25691_", "_25693_", "_25694_", "_25696_", "_25698_", "_25699_", "_25701_", "rebuffer1639",
  "rebuffer1642", "rebuffer1833", "rebuffer1834", "rebuffer1835", "rebuffer1836", "rebuffer1840",
  "rebuffer1841", "rebuffer1842", "rebuffer1843"
]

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

# the ECO's own targets
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0465

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.0465

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.0465

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0465

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0093

[[goal]]
figure = "hold_slack_bist_FF_ns"
min = 0.0093

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.0093

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0093

# cells and nets against the patch's synthesized size: 160 cones of 607 cells and 32 new flops (639 cells).
# The repair may add a tenth more. Each cone cell drives one net and its inputs meet about one net of the
# unchanged design, and the nets of the replaced cells come on top, so nets are bounded at 2.5 a cone cell.
[[goal]]
figure = "cells_added"
max = 703

[[goal]]
figure = "nets_rerouted"
max = 1598

# the project's own checks on the ECO's layout and patched rtl, each seen to fail on damage that a
# regression could cause
[[fault]]
name = "stream_valid_without_reset"
patch = "tests/faults/stream_valid_reset.patch"
command = "make --no-print-directory eco-rtl && make xcheck XCHECK_DESIGN=designs/lamprey_drop_clear.json"
says = "XCHECK stream control is unknown"

[[fault]]
name = "eco_register_unknown"
patch = "tests/faults/eco_register_unknown.patch"
# the frozen top's final database is taken as built (make -o): past 3 GB the fault's copy lacks the
# top's earlier databases, and make would otherwise rebuild the top from synthesis to reach it
command = "make -o build/lamprey/final.odb build/lamprey_drop_clear/cones.tcl"
says = "matches no register of the new netlist"
needs = ["build/lamprey/final.*", "build/lamprey_drop_clear/rtl/*", "build/lamprey_drop_clear/rtl.stamp", "build/lamprey_drop_clear/synth/*", "build/lamprey_drop_clear/synth.stamp"]

[[fault]]
name = "eco_scan_heads_crossed"
build = "python3 tests/faults/swap_scan_heads.py build/lamprey_drop_clear/reports/chains.txt build/lamprey_drop_clear/final.v"
command = "make scan-shift-sim TOP_DIR=build/lamprey_drop_clear CHECKS=build/checks/fault"
says = "FAIL shift top chain 0"
needs = ["build/quadrant/final.v", "build/lamprey_drop_clear/final.v", "build/lamprey_drop_clear/reports/chains.txt"]
release = true

[[fault]]
name = "eco_memory_test_fail_flag_tied_low"
build = "python3 tests/faults/bist_fail_tied_low.py build/lamprey_drop_clear/final.v"
command = "make bist-netlist-sim TOP_DIR=build/lamprey_drop_clear CHECKS=build/checks/fault"
says = "FAIL stuck bit"
needs = ["build/quadrant/final.v", "build/lamprey_drop_clear/final.v"]
release = true

[[fault]]
name = "eco_lane_hold_buffers_lost"
build = "python3 tests/faults/hold_buffers_lost.py build/lamprey_drop_clear 'lane1_data\\[\\d+\\]'"
command = "make flat-timing TOP_DIR=build/lamprey_drop_clear CHECKS=build/checks/fault"
says = "FAIL flat hold func FF"
needs = ["build/quadrant/final.v", "build/lamprey_drop_clear/final.v", "build/quadrant/final_*.spef", "build/lamprey_drop_clear/final_*.spef"]
release = true

[[fault]]
name = "eco_channel_widened"
build = "python3 tests/faults/widen_channel.py build/lamprey_drop_clear/final.def 1"
command = "make level-figures TOP_DIR=build/lamprey_drop_clear CHECKS=build/checks/fault"
says = "FAIL channel north"
needs = ["build/quadrant/final.v", "build/lamprey_drop_clear/final.v", "build/quadrant/final.def", "build/lamprey_drop_clear/final.def", "build/quadrant/final_*.spef", "build/lamprey_drop_clear/final_*.spef"]
release = true

# scan_en in test, driven by the tester with the other inputs
[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [1.0, 2.0]
