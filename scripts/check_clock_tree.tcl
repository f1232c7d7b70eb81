# Clock tree skew and insertion delay by group, at one corner, against the flow's limits

set timing_corners [list $::env(CHECK_CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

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

# Latency of a clock pin
# The rising edge's arrival at the pin, midway between its early and late value, as the port budgets
# count it. A pin that the clock does not reach stops the check.
proc latency {clock pin} {
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "check_clock_tree: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Registers on port paths
# The logic between a port and its registers is walked in the database, forward from inputs and back
# from outputs, and ends at sequential cells.
proc port_registers {names} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set queue {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    if {[dict exists $seen $net,$direction]} continue
    dict set seen $net,$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach pin [$inst getITerms] {
        set next [$pin getNet]
        if {$next eq "NULL" || [$next isSpecial]} continue
        if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend queue [list $next $direction]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Groups
# Flops are the edge-triggered registers, SRAMs the macros' clock pins, and port registers the flops that
# capture from or launch to the block's data ports of that clock in one cycle.
set period_limit_pct $::env(CLOCK_CHECK_FLOP_SKEW_PCT)
set sram_early_limit $::env(CLOCK_CHECK_SRAM_EARLY)
set sram_late_limit $::env(CLOCK_CHECK_SRAM_LATE)
foreach {clock ports} $::env(CLOCK_CHECK_PORTS) {
  set clock_object [get_clocks $clock]
  set period [get_property $clock_object period]
  set flops {}
  set srams {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend srams [latency $clock $pin]
    } else {
      dict set flops [get_full_name [get_cells -of_objects $pin]] [latency $clock $pin]
    }
  }
  if {![dict size $flops]} {
    error "check_clock_tree: no flops on $clock"
  }

  set port_cells [port_registers [lmap port [get_ports $ports] {get_full_name $port}]]
  set port_latencies {}
  foreach cell [lsort -unique $port_cells] {
    if {[dict exists $flops $cell]} {
      lappend port_latencies [dict get $flops $cell]
    }
  }

  lassign [statistics [dict values $flops]] low mean high
  set skew [expr {$high - $low}]
  set limit [expr {$period * $period_limit_pct / 100.0}]
  puts [format "%s flops %d insertion %.1f mean, %.1f to %.1f ps" $clock [dict size $flops] $mean $low $high]
  verdict ${clock}_flop_skew [expr {$skew <= $limit}] [format "%.1f ps (limit %.1f)" $skew $limit]

  if {[llength $srams]} {
    lassign [statistics $srams] sram_low sram_mean sram_high
    set earliest [expr {$mean - $sram_low}]
    set latest [expr {$sram_high - $mean}]
    puts [format "%s srams %d insertion %.1f mean, %.1f to %.1f ps" $clock [llength $srams] $sram_mean $sram_low $sram_high]
    verdict ${clock}_sram_early [expr {$earliest <= $sram_early_limit && $latest <= $sram_late_limit}] \
      [format "from %.1f ps ahead of to %.1f ps behind the flop mean (limits %.1f ahead, %.1f behind)" \
        $earliest $latest $sram_early_limit $sram_late_limit]
  }

  # Port registers are reported only, because sign-off holds them to its own window.
  if {![llength $port_latencies]} {
    verdict ${clock}_port_registers 0 "no register found on the ports $ports"
    continue
  }
  set offset 0.0
  foreach value $port_latencies {
    set offset [expr {max($offset, abs($value - $mean))}]
  }
  lassign [statistics $port_latencies] port_low port_mean port_high
  puts [format "%s port registers %d insertion %.1f mean, %.1f to %.1f ps, %.1f ps from the flop mean at most" \
    $clock [llength $port_latencies] $port_mean $port_low $port_high $offset]
}

puts "check_clock_tree: $::env(CHECK_CORNER) $passed passed, $failed failed"
if {$failed} {
  exit 1
}
