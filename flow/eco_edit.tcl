# Functional ECO on a routed database: the cone edit, incremental placement, repair of the touched nets
# and the detailed route

set ::clock_tree_built 1
set timing_corners $::env(TIMING_CORNERS)
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer M6 -adjustment $::env(GRT_MACRO_M6_ADJUSTMENT)
  }
}

# Start state
set start_instances {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_instances [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
proc report_moved {step} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_instances $name]
        && [dict get $::start_instances $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  puts "eco_edit: $moved start instances moved after $step"
}
remove_fillers
global_route -start_incremental

# Cone
# Each line of the cone file is a Tcl list: a cell with its pins, an endpoint pin or a pin of a kept old
# gate with the net that now drives it, or a register that the patched netlist adds. A net is new, an
# existing pin's, or a port's.
set cells {}
set endpoints {}
set new_registers {}
set removed_registers {}
set source [open $::env(ECO_CONE)]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  switch [lindex $line 0] {
    cell {lappend cells [lrange $line 1 end]}
    endpoint {lappend endpoints [lrange $line 1 end]}
    rewire {lappend endpoints [lrange $line 1 end]}
    state {lappend new_registers [lrange $line 1 end]}
    removed {lappend removed_registers [lindex $line 1]}
    default {error "eco_edit: unknown line in the cone file: $line"}
  }
}
close $source

# The database keeps the brackets of a flattened name escaped (rdata\[34\]), as the netlist reader
# wrote them, so that they are not taken for a bus bit. A new register gets its name in the same form,
# or the DEF and the extracted parasitics name its pins differently.
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_edit: no instance $name in the database"
  }
  return $inst
}

# A reference to an existing pin's net gives that net; an output pin without one gets a net of its own.
proc reference_net {reference} {
  global new_nets touched
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set name [lindex $reference 1]
      if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block $name]
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
    pin {
      set inst [find_instance [lindex $reference 1]]
      set iterm [$inst findITerm [lindex $reference 2]]
      if {$iterm eq "NULL"} {
        error "eco_edit: no pin [lindex $reference 2] on [lindex $reference 1]"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[lindex $reference 2]_eco"]
        $iterm connect $net
      }
      dict set touched [$net getName] $net
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "eco_edit: no port [lindex $reference 1]"
      }
      set net [$bterm getNet]
      dict set touched [$net getName] $net
      return $net
    }
  }
  error "eco_edit: bad reference $reference"
}

set new_nets {}
set touched {}
set added {}

# New registers
# Each new flop is the scan twin of its synthesized cell, named as the patched netlist names it.
set scan_twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $vt]
    dict set scan_twins ${plain}_ASAP7_75t_$tag ${scan}_ASAP7_75t_$tag
  }
}
set new_flops {}
foreach entry $new_registers {
  lassign $entry name master_name clock
  if {![dict exists $scan_twins $master_name]} {
    error "eco_edit: new register $name is a $master_name, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] [database_name $name]]
  lappend added $flop
  lappend new_flops [list $flop $clock]
}

# New gates
foreach cell $cells {
  set connections [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_edit: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $connections {
    set pin [lindex $connection 0]
    [$inst findITerm $pin] connect [reference_net [lrange $connection 1 end]]
  }
}

# Endpoints
set released {}
foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  set net [reference_net $reference]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}

# Sweep
# A gate whose outputs all lost their loads is removed, and then the gates behind it, until none is left.
# Registers, macros and clock gates stay even where nothing reads them.
set removed {}
proc sweep {net} {
  global removed touched
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set touched [$net getName] $net
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      dict set touched [$net getName] $net
      return
    }
    foreach output [$driver getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            dict set touched [$net getName] $net
            return
          }
        }
      }
    }
  }
  set inputs {}
  foreach driver $drivers {
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[dict exists $touched [$net getName]]} {
    dict unset touched [$net getName]
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    set input_net [[ord::get_db_block] findNet $input]
    if {$input_net ne "NULL"} {
      sweep $input_net
    }
  }
}
# A released net can go with an earlier one's sweep, so each is looked up again by name.
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}

# Registers that the patched netlist drops go once nothing reads them.
foreach name $removed_registers {
  set inst [find_instance $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          error "eco_edit: register $name, which the patch drops, still drives [[$load getInst] getName]"
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni {SE SI}} {
      lappend inputs [$net getName]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach input $inputs {
    set net [$block findNet $input]
    if {$net ne "NULL"} {
      sweep $net
    }
  }
}

# Placement of the new cells
# Each new cell starts at the mean of the cells it connects to, new ones included, and the mean is taken
# again until it settles. The detailed placer then moves only the new cells, since every other cell is
# locked, and a moved cell keeps its routing unless its nets are touched.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_set {}
foreach inst $added {
  dict set new_set [$inst getName] 1
}
set neighbours {}
set fixed_points {}
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      lappend list $neighbour
      if {![dict exists $new_set [$neighbour getName]]} {
        lappend fixed_points [inst_center $neighbour]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
set x_sum 0
set y_sum 0
foreach point $fixed_points {
  set x_sum [expr {$x_sum + [lindex $point 0]}]
  set y_sum [expr {$y_sum + [lindex $point 1]}]
}
set count [llength $fixed_points]
if {$count == 0} {
  error "eco_edit: the new cells connect to no placed cell"
}
set position {}
foreach inst $added {
  dict set position [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set n 0
    foreach neighbour [dict get $neighbours [$inst getName]] {
      if {[dict exists $new_set [$neighbour getName]]} {
        lassign [dict get $position [$neighbour getName]] px py
      } else {
        lassign [inst_center $neighbour] px py
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr n
    }
    if {$n} {
      dict set position [$inst getName] [list [expr {$x / $n}] [expr {$y / $n}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# New flops on the clock tree and the scan chains
# A new flop joins the leaf net of its clock's tree whose driver is nearest, below the same clock gate
# or port, so no clock buffer is added. It takes scan_en from the nearest scan flop of that leaf and
# goes into the chain of that flop, right behind it, and the chain report gains one flop.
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
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        dict set leaves [$net getName] $net
        continue
      }
      set output [repeater_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return [dict values $leaves]
}
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain_lines {}
set chain_file [open $::env(ECO_START_CHAINS)]
while {[gets $chain_file line] >= 0} {
  lappend chain_lines $line
}
close $chain_file

foreach entry $new_flops {
  lassign $entry flop clock
  set leaves [leaf_nets [reference_net $clock]]
  if {![llength $leaves]} {
    error "eco_edit: no leaf of the tree below $clock for [$flop getName]"
  }
  set best_leaf NULL
  set best_flop NULL
  set best 0
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {$other eq $flop || [$other findITerm SI] eq "NULL"} continue
      # The new flop goes right behind a neighbour whose output reaches the next scan input or the
      # scan output without a buffer between.
      set other_out [[$other findITerm QN] getNet]
      set direct [llength [$other_out getBTerms]]
      foreach load [$other_out getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
          set direct 1
        }
      }
      if {!$direct} continue
      set gap [distance $flop $other]
      if {$best_flop eq "NULL" || $gap < $best} {
        set best $gap
        set best_flop $other
        set best_leaf $leaf
      }
    }
  }
  [$flop findITerm CLK] connect $best_leaf
  [$flop findITerm SE] connect [[$best_flop findITerm SE] getNet]

  # The chain goes on from the neighbour's QN to the flop's SI, and from its QN to the neighbour's
  # old successor.
  set neighbour_out [[$best_flop findITerm QN] getNet]
  set successor NULL
  foreach iterm [$neighbour_out getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
    }
  }
  set ports [$neighbour_out getBTerms]
  [$flop findITerm SI] connect $neighbour_out
  set flop_out [[$flop findITerm QN] getNet]
  if {$flop_out eq "NULL"} {
    set flop_out [odb::dbNet_create $block "[$flop getName]_scan_out"]
    [$flop findITerm QN] connect $flop_out
  }
  if {$successor ne "NULL"} {
    $successor disconnect
    $successor connect $flop_out
  } elseif {[llength $ports]} {
    foreach port $ports {
      $port disconnect
      $port connect $flop_out
    }
  } else {
    error "eco_edit: [$best_flop getName] drives neither a scan input nor a scan output"
  }
  dict set touched [$neighbour_out getName] $neighbour_out
  dict set touched [$flop_out getName] $flop_out
  dict set touched [$best_leaf getName] $best_leaf

  # Chain of the neighbour: followed from its flop to the scan output it ends on
  set net $flop_out
  set chain ""
  for {set steps 0} {$steps < 100000 && $chain eq ""} {incr steps} {
    foreach port [$net getBTerms] {
      if {[regexp "^$::env(SCAN_OUT)\\\[(\\d+)\\\]\$" [$port getName] -> chain]} break
    }
    if {$chain ne ""} break
    # Hold buffers of the shift mode and the inverter at a chain's scan output can sit between two
    # flops, so the next one is searched through repeaters, breadth first. A scan input is only ever
    # driven from the chain, so the first one found is the next flop.
    set next NULL
    set level [list $net]
    for {set depth 0} {$depth < 8 && $next eq "NULL" && [llength $level]} {incr depth} {
      set following {}
      foreach candidate $level {
        foreach port [$candidate getBTerms] {
          if {[string match "$::env(SCAN_OUT)*" [$port getName]]} {
            set next $candidate
          }
        }
        foreach iterm [$candidate getITerms] {
          if {$next ne "NULL" || ![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [[[$iterm getInst] findITerm QN] getNet]
          } else {
            set output [repeater_output [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
      set level $following
    }
    if {$next eq "NULL"} {
      error "eco_edit: the chain behind [$flop getName] ends without a scan output"
    }
    set net $next
  }
  set updated {}
  foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index port count first last] && $index == $chain} {
      if {$successor eq "NULL"} {
        set last [$flop getName]
      }
      set line [format "chain %d %s %d %s %s" $index $port [expr {$count + 1}] $first $last]
    }
    lappend updated $line
  }
  set chain_lines $updated
  puts "eco_edit: [$flop getName] on clock leaf [$best_leaf getName], in chain $chain behind [$best_flop getName]"
}
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  puts $chain_file $line
}
close $chain_file

proc lock_start_cells {} {
  global locked
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match "$::prefix*" [$inst getName]]
        && [dict exists $::start_instances [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
proc unlock_start_cells {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
lock_start_cells
detailed_placement
unlock_start_cells
global_route -end_incremental

set report [open $::env(REPORTS_DIR)/eco_edit.txt w]
puts $report "cone_cells_added [llength $cells]"
puts $report "registers_added [llength $new_registers]"
puts $report "cells_swept [llength $removed]"
puts $report "endpoints_rewired [llength $endpoints]"
close $report
puts "eco_edit: [llength $cells] cells and [llength $new_registers] registers added, [llength $removed] swept"

report_moved placement

# Repair of the touched nets
# The start database's extraction times every net that the edit left alone, and the new nets are
# estimated from their global routes. Every start cell and net is held by dont_touch, so that repair
# sizes and buffers only the new cells and the nets they drive or read, and no cell is moved.
estimate_parasitics -global_routing
read_parasitics $::env(ECO_START_SPEF)
puts [format "eco_edit: before repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set free_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      dict set free_nets [$net getName] 1
    }
  }
}
foreach endpoint $endpoints {
  set net [reference_net [lindex $endpoint 2]]
  dict set free_nets [$net getName] 1
}
# With ECO_LOCK_REPAIR set the start cells stay locked through repair too, because the resizer makes
# room for a cell that grows or a buffer by moving its neighbours. The count then has no moved cell,
# but buffers find less room.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
set lock_repair [expr {[info exists ::env(ECO_LOCK_REPAIR)] && $::env(ECO_LOCK_REPAIR)}]

# Repair of the touched nets, with the start cells and the other nets held by dont_touch
proc repair_touched {setup_margin} {
  global block prefix free_nets start_instances scan_enable lock_repair
  foreach inst [$block getInsts] {
    if {[dict exists $start_instances [$inst getName]] || [[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [$block getInsts] {
    if {![dict exists $start_instances [$inst getName]] && ![[$inst getMaster] isFiller]} {
      unset_dont_touch [get_cells [string map {[ \[ ] \]} [$inst getName]]]
    }
  }
  foreach name [dict keys $free_nets] {
    unset_dont_touch [get_nets -quiet [string map {[ \[ ] \]} $name]]
  }

  # The start cells that drive a touched net may be sized too, since the new cone loads them.
  set sized_drivers 0
  foreach name [dict keys $free_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $start_instances [$driver getName]] && ![[$driver getMaster] isBlock]} {
        unset_dont_touch [get_cells [string map {[ \[ ] \]} [$driver getName]]]
        incr sized_drivers
      }
    }
  }
  puts "eco_edit: $sized_drivers start cells on touched nets may be sized"

  if {$lock_repair} {
    lock_start_cells
  }
  global_route -start_incremental
  unset_case_analysis $scan_enable
  repair_design -slew_margin 10
  set_case_analysis 0 $scan_enable
  report_moved "electrical repair"

  # As the base's setup repair on routed wires: SLVT allowed, and the scan flops freed to take another
  # drive of the same scan cell.
  set_opt_config -keep_sizing_vt 0
  unset_dont_use $::env(REPAIR_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
  set scan_flops {}
  foreach pair $::env(SCAN_FLOP_MAP) {
    lappend scan_flops "[lindex [split $pair :] 1]_ASAP7_75t_*"
  }
  unset_dont_use $scan_flops
  # The decision's stages keep their margin here too: ECO-1's bias adder loads the product register's
  # outputs that the cost add reads.
  with_decision_margin [list repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp \
    -skip_gate_cloning -skip_remap]

  # Where the new cone lengthens an old path past the clock, the start gates on the worst paths of each
  # missing endpoint may be sized too. They keep their places and nets, so only their wires' ends change.
  # A multiplier's endpoint has many paths within a few ps of its worst, so up to 20 of them are freed, and
  # the round is repeated while it gains, because each round's sizes bring up paths that were hidden.
  set path_cells {}
  set worst [sta::worst_slack_cmd max]
  for {set round 1} {$round <= 3 && $worst < $setup_margin * 1e-12} {incr round} {
    set freed 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 400 -endpoint_path_count 20] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        set odb_inst [$block findInst $name]
        if {$odb_inst eq "NULL" || ![dict exists $start_instances $name] || [dict exists $path_cells $name]} continue
        set master [$odb_inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        dict set path_cells $name 1
        unset_dont_touch [get_cells [string map {[ \[ ] \]} $name]]
        incr freed
      }
    }
    puts "eco_edit: round $round, $freed more start gates on missing paths may be sized"
    if {$freed == 0} break
    with_decision_margin [list repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp \
      -skip_gate_cloning -skip_remap -skip_buffering -skip_buffer_removal -skip_pin_swap]
    set before $worst
    set worst [sta::worst_slack_cmd max]
    puts [format "eco_edit: round %d, setup %.1f ps" $round [expr {$worst * 1e12}]]
    if {$worst <= $before} break
  }
  set_dont_use $scan_flops
  set_dont_use $::env(REPAIR_DONT_USE)
  set_opt_config -keep_sizing_vt 1
  report_moved "setup repair"

  # The hold repair also pads ends that meet hold narrowly, for coupling, where none misses its margin.
  # No limit asks for that padding and its cells count against the ECO's 300 (12 on ECO-2 of layout N),
  # so the repair runs only when an end misses the margin.
  unset_case_analysis $scan_enable
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  set hold_worst [sta::worst_slack_cmd min]
  if {$hold_worst < $::env(GRT_HOLD_MARGIN) * 1e-12} {
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -skip_vt_swap -skip_cell_moves
  } else {
    puts [format "eco_edit: hold %.1f ps, no end under the margin, so no hold repair" [expr {$hold_worst * 1e12}]]
  }
  report_moved "hold repair"

  # The shift mode is not read here: a second constraint file in one session keeps parts of the first.
  # The func mode's hold repair with scan_en free covers the scan inputs, and the shift mode adds only
  # the reset pins (flow/shift_hold.tcl), which an ECO leaves alone.
  set_dont_use $::env(HOLD_DELAY_CELLS)
  set_case_analysis 0 $scan_enable

  if {!$lock_repair} {
    lock_start_cells
  }
  detailed_placement
  unlock_start_cells
  global_route -end_incremental
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  report_moved "second placement"
}

repair_touched $::env(SETUP_MARGIN)


# Wires of every net whose pins changed are drawn again.
set rewired 0
foreach inst [$block getInsts] {
  if {[dict exists $start_instances [$inst getName]] || [[$inst getMaster] isFiller]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco_edit: wires of $rewired nets destroyed"

# Detailed route
proc violation_count {file} {
  if {![file exists $file]} {
    error "eco_edit: the router wrote no violation report"
  }
  set count 0
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $text
  return $count
}
set drc_file $::env(REPORTS_DIR)/detail_route_drc.rpt
detailed_route -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) -top_routing_layer $::env(DRT_TOP_LAYER) \
  -output_drc $drc_file -verbose 1
set violations [violation_count $drc_file]

# Repair on extracted wires
# The global routes' estimate of the new nets ran about 35 ps short of their extraction on ECO-1's
# cone, so the touched nets get one more round on the extracted wires, as the base's detailed route
# does, and are routed again. That round aims ROUTED_SETUP_MARGIN past zero, as the base's does,
# because ECO-2's second route took 0.8 ps from a path that the round had left at +0.03 ps.
if {$violations == 0} {
  set extracted $::env(RESULTS_DIR)/9_eco_first.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $extracted
  read_parasitics $extracted
  puts [format "eco_edit: after the first route, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  repair_touched $::env(ROUTED_SETUP_MARGIN)
  detailed_route -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) -top_routing_layer $::env(DRT_TOP_LAYER) \
    -output_drc $drc_file -verbose 1
  set violations [violation_count $drc_file]
}
if {$violations > 0} {
  detailed_route -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) -top_routing_layer $::env(DRT_TOP_LAYER) \
    -output_drc $drc_file -verbose 1
  set violations [violation_count $drc_file]
}
set count [open $::env(REPORTS_DIR)/detail_route_drc_count.txt w]
puts $count "router_violations $violations"
close $count

check_placement -verbose -report_file_name $::env(REPORTS_DIR)/eco_illegal.rpt
write_db $::env(RESULTS_DIR)/9_detail_route.odb
