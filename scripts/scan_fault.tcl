#!/usr/bin/env tclsh
# Copy of a stitched netlist with one fault in one scan chain
#
# Usage: scan_fault.tcl NETLIST CHAIN POSITION OUTPUT [CLOCK]
# The chain is traced from scan_in[CHAIN] through buffers and inverters, and
# POSITION counts its flops from 1. Without CLOCK the flop at POSITION is
# skipped: the flop after it takes the skipped flop's scan input, so the chain
# becomes one flop shorter. With CLOCK the flop at POSITION is clocked from
# that net instead, as if it had been stitched into the wrong domain.

if {[llength $argv] ni {4 5}} {
  puts stderr "usage: scan_fault.tcl NETLIST CHAIN POSITION OUTPUT \[CLOCK\]"
  exit 2
}
lassign $argv netlist chain position output clock

set file [open $netlist r]
set text [read $file]
close $file

# Connections
# loads(NET) lists {instance pin} pairs, pins(INSTANCE) maps pin to net.
set pin_pattern {\.(\w+)\s*\(\s*([^()]*?)\s*\)}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    lappend loads($source) [list "assign:$target" A]
    set pins(assign:$target) [dict create A $source Y $target]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance body]} {
    continue
  }
  if {$cell in {module input output inout wire}} {
    continue
  }
  set connections [dict create]
  foreach {-> pin net} [regexp -all -inline $pin_pattern $body] {
    dict set connections $pin $net
    lappend loads($net) [list $instance $pin]
  }
  set pins($instance) $connections
  set cells($instance) $cell
}

# A buffer or an inverter passes the chain on from A to Y.
proc passes {instance} {
  global pins
  set connections $pins($instance)
  return [expr {[dict exists $connections A] && [dict exists $connections Y] && [dict size $connections] == 2}]
}

# Next flop on the chain from a net
proc next_flop {net} {
  global loads pins
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load instance pin
      if {$pin eq "SI"} {
        lappend found $instance
      } elseif {$pin eq "A" && [passes $instance]} {
        lappend queue [dict get $pins($instance) Y]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_fault: net $net reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# One pin of one instance gets another net; nothing else in the text changes.
proc reconnect {instance pin net} {
  global text cells
  set start [string first "$cells($instance) $instance " $text]
  set connection [string first ".$pin\(" $text $start]
  set end [string first ")" $text $connection]
  if {$start < 0 || $connection < 0 || $end > [string first ";" $text $start]} {
    error "scan_fault: no $pin connection of $instance found in the text"
  }
  set text [string replace $text $connection $end ".$pin\($net\)"]
}

# Chain trace
set flops {}
set net "scan_in\[$chain\]"
while {[set flop [next_flop $net]] ne ""} {
  lappend flops $flop
  set net [dict get $pins($flop) QN]
}
set length [llength $flops]
if {$position < 1 || $position >= $length} {
  error "scan_fault: position $position is outside 1 to [expr {$length - 1}] on chain $chain of $length flops"
}
set faulty [lindex $flops [expr {$position - 1}]]

# Fault
if {$clock eq ""} {
  set taker [lindex $flops $position]
  set skipped_input [dict get $pins($faulty) SI]
  reconnect $taker SI $skipped_input
  set change "skipped, flop [expr {$position + 1}] ($taker) now takes $skipped_input"
} else {
  reconnect $faulty CLK $clock
  set change "now clocked from $clock"
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "scan_fault: chain $chain traced through $length flops; flop $position ($faulty) $change"
