# Static drop of the grid on the floorplan, from the macros' power and the logic's estimate

source $::env(FLOW_DIR)/database.tcl

# Top layer resistance
# The platform leaves M8 and M9 without resistance; 0.01 kohm/um at the 0.04 um minimum width is 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Trial spread of the logic
# The cells are only spread here to place the logic's current; the result is not saved.
global_placement -skip_io -density $::env(PLACE_DENSITY)
detailed_placement
global_connect

# Powers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_mw [dict create {*}[string map {= " "} $::env(PDN_MACRO_POWER_MW)]]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
}
set total_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set mw [dict get $macro_mw [$master getName]]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set mw [expr {$::env(PDN_LOGIC_POWER_MW) * [$master getWidth] * [$master getHeight] / $logic_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set total_mw [expr {$total_mw + $mw}]
}

# Feed points
# The chip grid feeds the block at square sites over the core, each a bump with its via array down to
# the M9 straps of one net. The sites stand on one grid of twice as many columns as each net needs,
# and the nets alternate along every row and column, so no two feeds share a site. Each net gets at
# least 5 x 3 feeds, more as the outline grows, to keep its feeds 60 um apart or closer. A feed reaches
# each strap of its net under it at the site's middle and quarter heights, and these points are the
# sources of the analysis and of sign-off.
set core [$block getCoreArea]
set pitch [expr {double($::env(PDN_FEED_PITCH)) * $dbu}]
set columns [expr {max($::env(PDN_FEED_COLUMNS), int(ceil([$core dx] / $pitch)))}]
set rows [expr {max($::env(PDN_FEED_ROWS), int(ceil([$core dy] / $pitch)))}]
set sites_x [expr {2 * $columns}]
set size $::env(PDN_FEED_SIZE)
set half [expr {round($size * $dbu / 2.0)}]
set points [open $::env(REPORTS_DIR)/grid_feed_points.txt w]
set site_list [open $::env(REPORTS_DIR)/grid_feed_sites.txt w]
puts $site_list "# net x_um y_um (site centre, die coordinates; each site a $size um square)"
set toml [open $::env(REPORTS_DIR)/grid_sources.toml w]
puts $toml "\[power.sources\]"
foreach net {VDD VSS} parity {0 1} volts [list $::env(PDN_SUPPLY_V) 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(PDN_TOP_LAYER)} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set sources [open $::env(REPORTS_DIR)/grid_sources_$net.txt w]
  set entries {}
  for {set i 0} {$i < $sites_x} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $sites_x)}]
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} continue
      set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $rows)}]
      puts $site_list [format "%s %.3f %.3f" $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set taken 0
      foreach strap $straps {
        if {abs($strap - $x) > $half} continue
        incr taken
        foreach dy [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
          set point [list $::env(PDN_TOP_LAYER) [expr {$strap / double($dbu)}] [expr {($y + $dy) / double($dbu)}]]
          puts $points [format "%s %s %.3f %.3f" $net {*}$point]
          lappend entries [format {["%s", %.3f, %.3f]} {*}$point]
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" {*}[lrange $point 1 2] $::env(PDN_STRAP_WIDTH) $volts]
        }
      }
      if {$taken == 0} {
        error "feed site of $net at x [expr {$x / double($dbu)}] um reaches no $::env(PDN_TOP_LAYER) strap of $net"
      }
    }
  }
  close $sources
  puts $toml "$net = \[\n  [join $entries ",\n  "],\n\]"
}
close $points
close $site_list
close $toml

# Analysis
set report [open $::env(REPORTS_DIR)/grid_drop.txt w]
puts $report [format "power_mw %.1f" $total_mw]
puts $report [format "feed sites %d x %d, pitch %.1f x %.1f um, %.0f um square, nets alternating, %d feeds of each net" \
  $sites_x $rows [expr {[$core dx] / double($sites_x * $dbu)}] [expr {[$core dy] / double($rows * $dbu)}] $size \
  [expr {$sites_x * $rows / 2}]]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(PDN_SUPPLY_V) : 0.0}]
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $::env(REPORTS_DIR)/grid_sources_$net.txt \
      -voltage_file $::env(REPORTS_DIR)/grid_voltage_$net.csv
  }
  puts $text
  puts $report "net $net"
  puts $report $text
}
close $report
