# Floorplan and scan targets held against a placed DEF and the flow's settings (run in openroad)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it. The core is sized for 56% with the scan
# flops counted, so taps and placement repair may add up to 7 points.
set area 0
foreach inst [concat $macros $cells $taps] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
set target $::env(CORE_UTILIZATION)
verdict utilization [expr {$utilization >= $target - 0.5 && $utilization <= $target + 7.0}] \
  [format "%.2f%% (from %.1f to %.1f%%)" $utilization [expr {$target - 0.5}] [expr {$target + 7.0}]]

# Aspect
set aspect [expr {double([$core dx]) / [$core dy]}]
set goal [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
verdict aspect [expr {abs($aspect / $goal - 1.0) <= 0.005}] [format "%.4f (%.3f within 0.5%%)" $aspect $goal]

# Every instance placed
set unplaced 0
foreach inst [concat $macros $cells $taps] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] cells, $unplaced not placed"

# Macro keep-outs
# No row and no cell may enter a macro's halo.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
set rows_inside 0
set boxes {}
foreach inst [concat $cells $taps] {
  set c [$inst getBBox]
  lappend boxes [list [$c xMin] [$c yMin] [$c xMax] [$c yMax]]
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr rows_inside
    }
  }
  foreach c $boxes {
    lassign $c cx0 cy0 cx1 cy1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {[llength $macros] > 0 && $rows_inside == 0 && $intruders == 0}] \
  "[llength $macros] macros, $rows_inside rows and $intruders cells inside halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# Macro spacing and row grid
# Stacked macros keep at least 0.12 um between them, on the row grid.
set min_gap [expr {round(0.12 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set close 0
set off_grid 0
foreach a $macros {
  set p [$a getBBox]
  if {([$p yMin] - [$core yMin]) % $row_height != 0} {
    incr off_grid
  }
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set q [$b getBBox]
    set dx [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
    set dy [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
    if {max($dx, $dy) < $min_gap} {
      incr close
      puts "  [$a getName] and [$b getName] are [um [expr {max($dx, $dy)}]] um apart"
    }
  }
}
verdict macro_spacing [expr {$close == 0}] "$close pairs closer than 0.12 um"
verdict macro_row_grid [expr {$off_grid == 0}] "$off_grid macros off the row grid"

# Macro orientation
# All signal pins lie on one long edge (west in R0 and MX, east in MY and R180). That edge must face open
# rows for the logic that owns the macro, at least half a channel deep, never another macro or the core
# edge. The mean place of the cells on the macro's data, address and control nets is reported beside it.
set depth [expr {round($::env(MACRO_CHANNEL) / 2.0 * $dbu)}]
set wrong 0
set behind 0
foreach macro $macros {
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$orient in {R0 MX}} {
    set side -1
    set front [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$orient in {MY R180}} {
    set side 1
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    incr wrong
    puts "  [$macro getName] is turned ($orient), so its pins leave the long edge"
    continue
  }
  lassign $front fx0 fy0 fx1 fy1
  set blocked [expr {$fx0 < [$core xMin] || $fx1 > [$core xMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set q [$other getBBox]
    if {[$q xMin] < $fx1 && [$q xMax] > $fx0 && [$q yMin] < $fy1 && [$q yMax] > $fy0} {
      set blocked 1
    }
  }
  if {$blocked} {
    incr wrong
    puts "  [$macro getName] ($orient) has its pin edge against a macro or the core edge"
  }
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
      incr count
    }
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$count > 0 && ($sum / $count - $center) * $side <= 0} {
    incr behind
    puts [format "  note: the %d cells on the nets of %s lie %.1f um behind its middle" $count [$macro getName] \
      [expr {abs($sum / $count - $center) / $dbu}]]
  }
}
verdict macro_orientation [expr {[llength $macros] > 0 && $wrong == 0}] \
  "$wrong of [llength $macros] macros turned or with the pin edge against a wall; $behind with their cells behind the middle"

# Pin sides
set sides {res_* left lvl_* right rec_* top * bottom}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern want} $sides {
    if {[string match $pattern $name]} break
  }
  set box [$bterm getBBox]
  set edge none
  if {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  }
  if {$edge ne $want} {
    incr misplaced
    puts "  $name is on edge $edge, wanted $want"
  }
}
verdict pin_sides [expr {$misplaced == 0}] "$misplaced ports off their edge"

# Routing layers
# Signals and pins stay on M1 to M7, the supplies have their block pins on M9.
set layers {M1 M2 M3 M4 M5 M6 M7}
set settings_ok [expr {$::env(MIN_ROUTING_LAYER) in $layers && $::env(MAX_ROUTING_LAYER) in $layers}]
set high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $::env(PDN_TOP_LAYER)} {
          incr high
        }
      } elseif {$layer ni $layers} {
        incr high
      }
    }
  }
}
# A routed net's wire is read with the decoder: each point and rectangle lies on the current layer.
set decoder [odb::new_dbWireDecoder]
set drawn [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $drawn && [[$decoder getLayer] getName] ni $layers} {
      incr high
    }
  }
}
odb::delete_dbWireDecoder $decoder
verdict routing_layers [expr {$settings_ok && $high == 0}] \
  "settings $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high pin or wire shapes out of place"

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, past buffers and inverters, within one
# clock domain, and ends on no synchronizer's first stage.
proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $outputs 0]
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Loads of a net that are scan inputs, following buffers and inverters
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      } else {
        set out [single_input [$iterm getInst]]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set out [single_input [$iterm getInst]]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend todo [$out getNet]
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set chains 0
set chained 0
set faults 0
set count $::env(SCAN_CHAINS)
for {set i 0} {$i < $count} {incr i} {
  set port [$block findBTerm $::env(SCAN_IN)\[$i\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    incr faults
    puts "  chain $i has no scan input"
    continue
  }
  set next [scan_loads [$port getNet]]
  set domains {}
  set last ""
  set length 0
  while {[llength $next] == 1 && $length <= $scan_flops} {
    set last [lindex $next 0]
    incr length
    dict set domains [clock_port [[$last findITerm CLK] getNet]] 1
    set next [scan_loads [[$last findITerm QN] getNet]]
  }
  if {[llength $next] > 1} {
    incr faults
    puts "  chain $i forks after $length flops"
    continue
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] $::env(SCAN_OUT)\[$i\]]} {
    incr faults
    puts "  chain $i does not reach $::env(SCAN_OUT)\[$i\]"
    continue
  }
  if {[dict size $domains] != 1 || [dict exists $domains ""]} {
    incr faults
    puts "  chain $i spans the clock domains {[dict keys $domains]}"
  }
  if {[string match *stage_first* [$last getName]]} {
    incr faults
    puts "  chain $i ends on the synchronizer stage [$last getName]"
  }
  incr chains
  incr chained $length
  puts "  chain $i: $length flops on [dict keys $domains]"
}
verdict scan_chains [expr {$faults == 0 && $chains == $count && $chained == $scan_flops && $scan_flops > 0 && $plain_flops == 0}] \
  "$chains of $count chains traced, $chained of $scan_flops scan flops in them, $plain_flops flops or latches without scan, $faults faults"

set enable [$block findBTerm $::env(SCAN_ENABLE)]
set unreached 0
foreach inst $cells {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} continue
  if {[$se getNet] eq "NULL" || $enable eq "NULL"} {
    incr unreached
    continue
  }
  set net [$se getNet]
  set reached 0
  for {set depth 0} {$depth < 32 && !$reached} {incr depth} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $::env(SCAN_ENABLE)} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [single_input [$iterm getInst]]
        set driver [expr {$driver eq "" ? "" : [$iterm getInst]}]
      }
    }
    if {$driver eq ""} break
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
  if {!$reached} {
    incr unreached
  }
}

# The scan enable reaches every flop through a buffer tree, so the port itself drives few loads.
set port_loads [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? -1 : [llength [[$enable getNet] getITerms]]}]
verdict scan_enable [expr {$unreached == 0 && $scan_flops > 0 && $port_loads >= 1 && $port_loads <= 64}] \
  "$unreached scan flops whose SE is not driven from $::env(SCAN_ENABLE), $port_loads loads on the port (64 at most)"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
