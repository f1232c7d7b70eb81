# Scan flops: each plain flop becomes its SDFH twin, with its scan enable on scan_en

# The constraints are not read here, because they name flops that this stage makes anew.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Twins
# ASAP7's scan flops have QN only, like the plain flops that synthesis is held to, so Q keeps its polarity
# and the chains invert at every stage.
set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $vt]
    dict set twins ${plain}_ASAP7_75t_$tag [$db findMaster ${scan}_ASAP7_75t_$tag]
  }
}

# Swap
# The odb keeps no pin map between unlike masters, so each flop is made anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $twins $name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      dict incr kept $name
    }
    continue
  }
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $name] $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
dict for {name count} $kept {
  puts $report "kept $name $count"
}
close $report
puts "scan: $swapped flops swapped, kept without scan: $kept"

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
