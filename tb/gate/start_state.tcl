#!/usr/bin/env tclsh
# Writes the start-state check of a netlist: every flop and SRAM word, sampled before the first clock edge
#
# Usage: start_state.tcl NETLIST SCOPE OUTPUT
# SCOPE is the hierarchical path of the netlist's instance in the testbench
# (fourstate_tb.dut, say). The written module is a second top of the run.

if {[llength $argv] != 3} {
  puts stderr "usage: start_state.tcl NETLIST SCOPE OUTPUT"
  exit 2
}
lassign $argv netlist scope output

set file [open $netlist r]
set text [read $file]
close $file

# Instances by master
# A flop is any DFF or SDF cell, a latch any DHL or DLL cell, and an SRAM any
# fakeram macro. The clock gates' latches are transparent while the clock is
# low, so they take their enable before the first edge and are not counted.
set flops {}
set latches {}
set memories {}
foreach {-> master instance} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $text] {
  if {[regexp {^S?DFF|^SDF} $master]} {
    lappend flops $instance
  } elseif {[regexp {^DHL|^DLL} $master]} {
    lappend latches $instance
  } elseif {[regexp {^fakeram} $master]} {
    lappend memories $instance
  }
}
if {[llength $flops] == 0 || [llength $memories] == 0} {
  puts stderr "start_state: no flops or no SRAMs found in $netlist"
  exit 1
}
if {[llength $latches] != 0} {
  puts stderr "start_state: [llength $latches] latches in $netlist, which the check does not cover"
  exit 1
}

# Module
set out [open $output w]
puts $out "// Written by tb/gate/start_state.tcl from $netlist"
puts $out "module start_state;"
puts $out "  timeunit 1ns;"
puts $out "  timeprecision 1ps;"
puts $out ""
puts $out "  localparam int FLOPS = [llength $flops];"
puts $out "  localparam int WORDS = [expr {256 * [llength $memories]}];"
puts $out ""
puts $out "  int flop_ones = 0;"
puts $out "  int flop_zeros = 0;"
puts $out "  int flop_unknown = 0;"
puts $out "  int word_unknown = 0;"
puts $out "  int word_known = 0;"
puts $out "  longint bit_ones = 0;"
puts $out "  longint bit_count = 0;"
puts $out ""
puts $out "  function automatic void flop(logic value);"
puts $out "    if (\$isunknown(value)) flop_unknown++;"
puts $out "    else if (value) flop_ones++;"
puts $out "    else flop_zeros++;"
puts $out "  endfunction"
puts $out ""
puts $out "  function automatic void word(logic \[63:0\] value, int width);"
puts $out "    if (\$isunknown(value)) word_unknown++;"
puts $out "    else word_known++;"
puts $out "    for (int i = 0; i < width; i++) bit_ones += value\[i\] === 1'b1;"
puts $out "    bit_count += width;"
puts $out "  endfunction"
puts $out ""
puts $out "  // SRAM words take random values in a random start, since the simulator's random start covers flops only"
puts $out "  task automatic fill();"
foreach instance $memories {
  puts $out "    for (int i = 0; i < 256; i++) $scope.$instance .memory\[i\] = {\$urandom, \$urandom};"
}
puts $out "  endtask"
puts $out ""
puts $out "  task automatic sample();"
foreach instance $flops {
  puts $out "    flop($scope.$instance .QN);"
}
foreach instance $memories {
  puts $out "    for (int i = 0; i < 256; i++) word($scope.$instance .memory\[i\], \$bits($scope.$instance .memory\[i\]));"
}
puts $out "  endtask"
puts $out ""
puts $out "  // +start=unknown asks for every flop and word unknown, +start=random for none"
puts $out "  // unknown and both values present."
puts $out "  initial begin"
puts $out "    string mode;"
puts $out "    mode = \"unknown\";"
puts $out "    void'(\$value\$plusargs(\"start=%s\", mode));"
puts $out "    if (mode == \"random\") fill();"
# The flop models give their outputs 10 ps, so the state is sampled at 50 ps, well
# before the first clock edge at 333 ps.
puts $out "    #50ps;"
puts $out "    sample();"
puts $out "    \$display(\"start state: %0d flops, %0d at 0, %0d at 1, %0d unknown; %0d SRAM words, %0d unknown, %0.1f%% of known bits at 1\","
puts $out "             FLOPS, flop_zeros, flop_ones, flop_unknown, WORDS, word_unknown,"
puts $out "             bit_count == 0 ? 0.0 : 100.0 * bit_ones / bit_count);"
puts $out "    if (mode == \"unknown\") begin"
puts $out "      if (flop_unknown != FLOPS || word_unknown != WORDS) \$error(\"start state: not every flop and SRAM word starts unknown\");"
puts $out "      else \$display(\"start state: every flop and SRAM word unknown\");"
puts $out "    end else begin"
puts $out "      if (flop_unknown != 0 || word_unknown != 0 || flop_ones < FLOPS / 3 || flop_zeros < FLOPS / 3"
puts $out "          || bit_ones < bit_count / 3 || bit_ones > 2 * bit_count / 3)"
puts $out "        \$error(\"start state: flops or SRAM words unknown, or too few flops or bits at one value\");"
puts $out "      else \$display(\"start state: every flop and SRAM word random\");"
puts $out "    end"
puts $out "  end"
puts $out ""
puts $out "endmodule"
close $out
puts "start_state: [llength $flops] flops and [llength $memories] SRAMs of $netlist under $scope"
