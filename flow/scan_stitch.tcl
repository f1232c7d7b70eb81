# Scan chains stitched by place, each within one clock domain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domains
# A flop's domain is the clock port that its clock pin reaches back through clock gates and buffers.
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {[info exists clock_ports($name)]} {
    return $clock_ports($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_ports($name) $port
  return $port
}

set domains {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  set location [$inst getLocation]
  dict lappend domains $port [list [lindex $location 0] [lindex $location 1] $inst]
}

# Chains per domain
# Every domain gets at least one chain, the rest go by flop count.
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set chains {}
set given 0
dict for {port flops} $domains {
  set count [expr {max(1, int($::env(SCAN_CHAINS) * [llength $flops] / double($total)))}]
  dict set chains $port $count
  incr given $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {port flops} $domains {llength $flops}]] 0]
dict set chains $largest [expr {[dict get $chains $largest] + $::env(SCAN_CHAINS) - $given}]

# Order
# Domains take their chains in falling order of size, so the core clock's chains come first and the APB
# clock's chain last. A domain is cut into vertical stripes of equal flop count, one a chain, and each stripe is walked
# in bands of 10 um, west to east and back.
set band [expr {10 * $dbu}]
set ordered {}
foreach port [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
  }}} [dict keys $domains]] {
  set flops [lsort -integer -index 0 [dict get $domains $port]]
  set count [dict get $chains $port]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set c 0} {$c < $count} {incr c} {
    set stripe [lrange $flops [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
    set walk {}
    foreach flop $stripe {
      lassign $flop x y inst
      dict lappend walk [expr {$y / $band}] $flop
    }
    set chain {}
    foreach row [lsort -integer [dict keys $walk]] {
      set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer -index 0 $order [dict get $walk $row]] {
        lappend chain [lindex $flop 2]
      }
    }
    lappend ordered [list $port $chain]
  }
}

# Chain ends
# A chain may not end on a synchronizer's first stage, because the crossing check then sees that stage
# drive a port, nor on a flop that already drives a port.
proc fit_to_end {inst} {
  if {[string match *stage_first* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc remove_dead_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $ordered {
  lassign $entry port chain
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k > 0 && ![fit_to_end [lindex $chain $k]]} {incr k -1} {}
  set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]

  set scan_in [$block findBTerm $::env(SCAN_IN)\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::env(SCAN_IN)\[$index\]]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $net
    }
  }

  set scan_out [$block findBTerm $::env(SCAN_OUT)\[$index\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_dead_logic $old
  }
  puts $report [format "chain %d %s %d %s %s" $index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
