source flow/lib.tcl
load_stage floorplan

set block [ord::get_db_block]
set enable [port_net scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set scan [scan_master $master]
  set name [$inst getName]
  if {$scan eq "" || [matches_any $name $scan_exclude]} {
    dict incr kept [$master getName]
    continue
  }

  # the scan flop takes the name, so registers still pair with the rtl
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
global_connect

puts "scan swap: $swapped flops to scan flops"
dict for {master count} $kept {
  puts "scan swap: $count $master left as they are"
}
save_stage scan
