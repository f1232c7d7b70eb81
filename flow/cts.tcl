# Clock trees for clk and pclk, the SRAMs hung on the register tree, and repair with propagated clocks

set timing_corners $::env(TIMING_CORNERS)
source $::env(FLOW_DIR)/database.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock gates off the source nets
# The tree builder would give the SRAMs and their gates a tree of their own, well ahead of the registers',
# so each SRAM's clock gate leaves the clock before the tree is built and joins the register tree afterwards.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  foreach lib_pin [get_lib_pins -of_objects $lib_cell -filter is_clock==1] {
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName] has no net on its clock pin"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK" || [llength [$net getITerms]] != 2} {
      error "cts: the clock pin of [$inst getName] is not driven by a clock gate of its own"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend macro_clocks [list $iterm $gate $gate_clock [$gate_clock getNet]]
    $gate_clock disconnect
  }
}

# The tree's buffers are exempt from the repair steps' LVT rule for this step alone.
unset_dont_use [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_TOOL_ARGS)
set_dont_use $::env(REPAIR_DONT_USE)

# Clock network
# A repeater has one signal input and one output and holds no state. Each net of the tree below a clock
# source gets its level and its parent net. A leaf net reaches registers or clock gates, and only one that
# reaches registers serves an SRAM, because the tree feeds clock gates well ahead of the registers.
set clock_gates {}
foreach cell [get_cells * -filter is_clock_gate==1] {
  dict set clock_gates [get_full_name $cell] 1
}
proc repeater_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return NULL
  }
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc walk_tree {root} {
  global tree_level tree_parent tree_leaves clock_gates
  set tree_level($root) 0
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {![dict exists $clock_gates [string map {\\ {}} [$inst getName]]]} {
          set tree_leaves($net) 1
        }
        continue
      }
      set output [repeater_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set child [$output getNet]
      if {[info exists tree_level($child)]} continue
      set tree_level($child) [expr {$tree_level($net) + 1}]
      set tree_parent($child) $net
      lappend queue $child
    }
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# SRAM clock gates back on the register tree
# Each gate takes the SLVT master CTS_MACRO_GATE, is placed beside its SRAM's clock pin and is fed from the
# tree CTS_MACRO_LEVELS levels above its shallowest leaves, from the net at that level whose driver is
# nearest. Each level up moves the SRAM's edge ahead of the registers around it, which eases the 50 ps hold
# at its inputs. The wire to the gate loads the tap net and delays every register under it, so the tap is
# the nearest driver at its level, not the ancestor of the nearest leaf: on layout N those ancestors stood
# up to 88 um from their SRAMs, and the registers under the loaded nets came 53 ps after the earliest.
set gate_master [$db findMaster $::env(CTS_MACRO_GATE)]
set walked {}
set tap_level {}
set report [open $::env(REPORTS_DIR)/cts_macros.txt w]
foreach entry $macro_clocks {
  lassign $entry iterm gate gate_clock root
  if {$root ni $walked} {
    walk_tree $root
    lappend walked $root
  }
  if {![dict exists $tap_level $root]} {
    set levels {}
    foreach leaf [array names tree_leaves] {
      set top $leaf
      while {[info exists tree_parent($top)]} {
        set top $tree_parent($top)
      }
      if {$top eq $root} {
        lappend levels $tree_level($leaf)
      }
    }
    if {![llength $levels]} {
      error "cts: no register leaf under [$root getName]"
    }
    dict set tap_level $root [expr {max(1, [tcl::mathfunc::min {*}$levels] - $::env(CTS_MACRO_LEVELS))}]
  }
  set level [dict get $tap_level $root]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap NULL
  set best 0
  foreach net [array names tree_level] {
    if {$tree_level($net) != $level} continue
    set top $net
    while {[info exists tree_parent($top)]} {
      set top $tree_parent($top)
    }
    if {$top ne $root} continue
    set location [driver_location $net]
    if {$location eq {}} continue
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$tap eq "NULL" || $distance < $best} {
      set tap $net
      set best $distance
    }
  }
  if {$tap eq "NULL"} {
    error "cts: no net at level $level of the tree from [$root getName] for [[$iterm getInst] getName]"
  }

  $gate swapMaster $gate_master
  $gate_clock connect $tap
  $gate setLocation [expr {max([[$block getCoreArea] xMin], $x - [$gate_master getWidth])}] $y
  $gate setPlacementStatus PLACED
  puts $report [format "%s level %d, %.1f um from the tap's driver" [[$iterm getInst] getName] \
    $tree_level($tap) [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
close $report
global_connect

# Clock gates' test enable
# Every scan enable pin, of the clock gates and the scan flops, must still reach scan_en through repeaters.
proc reaches_port {net port} {
  global reaches
  if {[info exists reaches($net)]} {
    return $reaches($net)
  }
  set result 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set result 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$result || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater_output $inst] eq "NULL"} continue
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set result [reaches_port [$pin getNet] $port]
      }
    }
  }
  set reaches($net) $result
  return $result
}

set gates 0
set gates_on_scan 0
set others_off_scan 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  set on_scan [expr {[$pin getNet] ne "NULL" && [reaches_port [$pin getNet] $::env(SCAN_ENABLE)]}]
  if {[$inst findITerm GCLK] ne "NULL"} {
    incr gates
    incr gates_on_scan $on_scan
  } elseif {!$on_scan} {
    incr others_off_scan
  }
}
set gate_report [open $::env(REPORTS_DIR)/cts_gates.txt w]
puts $gate_report "clock_gates $gates test_enable_on_scan_en $gates_on_scan"
puts $gate_report "scan_flops_off_scan_en $others_off_scan"
close $gate_report
if {$gates_on_scan != $gates || $others_off_scan} {
  error "cts: [expr {$gates - $gates_on_scan}] clock gates and $others_off_scan flops lost scan_en on their SE pin"
}

# Propagated clocks
# The port budgets count from the mean arrival at the registers, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

with_decision_margin {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap}

# Hold
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_hold $::env(HOLD_MARGIN)

# Hold cells at the SRAM inputs
# Each input pin's chain of new repeaters is counted back from the pin.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set macro_pins 0
set macro_pins_padded 0
set macro_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    incr macro_pins
    set net [$iterm getNet]
    set chain 0
    while {1} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL" || [dict exists $before [$driver getName]] || [repeater_output $driver] eq "NULL"} break
      incr chain
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    }
    incr macro_cells $chain
    if {$chain} {
      incr macro_pins_padded
    }
  }
}
set hold_report [open $::env(REPORTS_DIR)/cts_hold.txt w]
puts $hold_report "hold_cells_added $added"
puts $hold_report "sram_input_pins $macro_pins"
puts $hold_report "sram_input_pins_padded $macro_pins_padded"
puts $hold_report "sram_hold_cells $macro_cells"
close $hold_report

detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_illegal.rpt

write_db $::env(RESULTS_DIR)/7_cts.odb
write_def $::env(RESULTS_DIR)/7_cts.def

estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/report_stage.tcl
