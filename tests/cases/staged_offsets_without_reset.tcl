#!/usr/bin/env tclsh
# Bad netlist for the gate-level reset runs: the core reset misses the staged QPOFF_YCGCO register
#
# Usage: staged_offsets_without_reset.tcl NETLIST OUTPUT
# Each flop of the register holds its value while the core reset is asserted
# and works as before otherwise, so it keeps its power-up value through reset.
# The runs must see the register read back as other than its reset value
# (random start) or as unknown (four-state start).

if {[llength $argv] != 2} {
  puts stderr "usage: staged_offsets_without_reset.tcl NETLIST OUTPUT"
  exit 2
}
lassign $argv netlist output

set register {\u_regfile.staged_offset_ycgco[}
set synchronizer {\u_reset_core.stage_second$_DFF_P_}

set file [open $netlist r]
set text [read $file]
close $file

# Pin nets of one instance, read from its statement in the text
proc instance_pins {instance} {
  global text
  set start [string first " $instance " $text]
  if {$start < 0} {
    error "staged_offsets_without_reset: instance $instance not found"
  }
  set end [string first ";" $text $start]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} [string range $text $start $end]] {
    dict set pins $pin $net
  }
  return [list $start $end $pins]
}

# Core reset as the design sees it: the synchronizer's second flop, or the pin in test
lassign [instance_pins $synchronizer] -> -> pins
set reset_expression "(scan_mode ? ~rst_n : ~[dict get $pins QN])"

set flops [lsort -unique [regexp -all -inline {\\u_regfile\.staged_offset_ycgco\[\d+\]\S*} $text]]
if {[llength $flops] != 18} {
  error "staged_offsets_without_reset: [llength $flops] flops of the register found, 18 expected"
}

# Each flop's D pin gets a hold term
set wires {}
set assigns {}
set index 0
foreach flop $flops {
  lassign [instance_pins $flop] start end pins
  set data [dict get $pins D]
  set held "reset_fault_$index"
  set connection [string first ".D(" $text $start]
  set close [string first ")" $text $connection]
  if {$connection < 0 || $close > $end} {
    error "staged_offsets_without_reset: no D connection of $flop"
  }
  set text [string replace $text $connection $close ".D($held)"]
  lappend wires " wire $held;"
  lappend assigns " assign $held = $reset_expression ? ~[dict get $pins QN] : $data;"
  incr index
}

# Declarations before the first wire, assignments before endmodule
set first_wire [string first "\n wire " $text]
set text [string replace $text $first_wire $first_wire "\n[join $wires \n]\n"]
set module_end [string last "endmodule" $text]
set text [string replace $text $module_end [expr {$module_end + 8}] "[join $assigns \n]\nendmodule"]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "staged_offsets_without_reset: $index flops of the staged QPOFF_YCGCO register hold their value in the core reset"
