# Setup at the slow corner on the decision's two stages, from extracted wires
# The cost stage ends on the cost registers, and the select cycle runs from them to the entries of
# the two select queues, where the ECO-1 compare lands.

set ::clock_tree_built 1
set timing_corners $::env(TIMING_CORNERS)
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]
read_parasitics $::env(PATHS_SPEF)
set corner [lindex $timing_corners 0]

proc worst_path {name args} {
  global corner summary report
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "eco_paths: no path for $name"
  }
  set path [lindex $paths 0]
  # The property is in the constraints' unit, ps.
  set slack [get_property $path slack]
  puts $summary [format "%s_setup_ps %s %.1f %s %s" $name $corner $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set header [open $report a]
  puts $header "# $name"
  close $header
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args >> $report
}

set cost_pins [get_pins -quiet u_core.u_decision.cost_*/D]
set cost_ycgco_pins [get_pins -quiet u_core.u_decision.cost_ycgco*/D]
set cost_clocks [get_pins -quiet u_core.u_decision.cost_*/CLK]
set queue_pins [get_pins -quiet {u_core.u_select_levels.entry_*/D u_core.u_select_recon.entry_*/D}]

set summary [open $::env(REPORTS_DIR)/eco_paths.txt w]
set report $::env(REPORTS_DIR)/eco_paths_timing.txt
file delete $report
worst_path cost_ycgco -to $cost_ycgco_pins
worst_path cost -to $cost_pins
worst_path select -from $cost_clocks -to $queue_pins
puts $summary [format "design_setup_wns_ps %s %.1f" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "design_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
