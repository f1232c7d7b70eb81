# Setup margin of the decision's cost stage and select cycle at SS, which ECO-1 needs (run in the router)
# ECO-1 adds lambda >> 4 to the YCgCo-R cost before its register. Its repaired trial on a routed database
# took about 7 ps from the cost stage and, by the new cells' load on the cost registers, about 11 ps from
# the select cycle, so the base must keep DECISION_MARGIN_PS on both.

set ::clock_tree_built 1
set timing_corners [list $::env(LIB_CORNER)]
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set limit $::env(DECISION_MARGIN_PS)
set failed 0
set passed 0

proc judge {name from to} {
  global limit failed passed
  if {[llength $to] == 0 || ($from ne "" && [llength $from] == 0)} {
    puts "FAIL ${name}_margin: no pins found"
    incr failed
    return
  }
  set options [list -path_delay max -group_path_count 1 -to $to]
  if {$from ne ""} {
    lappend options -from $from
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    puts "FAIL ${name}_margin: no timed path"
    incr failed
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s_margin: %.1f ps (at least %.1f), %s to %s" $verdict $name $slack $limit \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$verdict eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
}

set cost_inputs [get_pins -quiet u_core.u_decision.cost_*/D]
set cost_clocks [get_pins -quiet u_core.u_decision.cost_*/CLK]
set queue_inputs [get_pins -quiet {u_core.u_select_levels.entry_*/D u_core.u_select_recon.entry_*/D}]

judge cost "" $cost_inputs
judge select $cost_clocks $queue_inputs

puts "check_decision_margin: $passed passed, $failed failed"
exit [expr {$failed > 0}]
