# Detailed route on M1 to M7, the router's own rule check, and timing on extracted wires

set ::clock_tree_built 1
set timing_corners $::env(TIMING_CORNERS)
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)

# Rule violations
# The report lists each violation under its own "violation type" line; a missing report counts as a
# failure.
proc violation_count {file} {
  if {![file exists $file]} {
    error "detail_route: the router wrote no violation report"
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

# Repair on extracted wires
# One round of repair on the routed wires, whose touched nets are then routed again. Hold loses about
# 10 ps from the global routes to extraction, and this round mends the ends that then miss. Extraction
# refuses a layout with shorts or opens, so a route that ends with violations goes on without the round
# and without parasitics, and its count is reported for sign-off's pending list.
set violations [violation_count $drc_file]
if {$violations == 0} {
  set extracted $::env(RESULTS_DIR)/9_detail_route_first.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $extracted
  read_parasitics $extracted
  puts [format "detail_route: before repair, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  global_route -start_incremental
  repair_routed_design
  repair_setup 1 $::env(ROUTED_SETUP_MARGIN)
  repair_hold $::env(ROUTED_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) -top_routing_layer $::env(DRT_TOP_LAYER) \
    -output_drc $drc_file -verbose 1
  set violations [violation_count $drc_file]
  if {$violations > 0} {
    detailed_route -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) -top_routing_layer $::env(DRT_TOP_LAYER) \
      -output_drc $drc_file -verbose 1
    set violations [violation_count $drc_file]
  }
} else {
  puts "detail_route: $violations violations after the first route, so no repair on extracted wires"
}
set count [open $::env(REPORTS_DIR)/detail_route_drc_count.txt w]
puts $count "router_violations $violations"
close $count

write_db $::env(RESULTS_DIR)/9_detail_route.odb
write_def $::env(RESULTS_DIR)/9_detail_route.def

# Timing on extracted wires
# The database is written first, because extraction drops the router's patches.
if {$violations == 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/9_detail_route.spef
  read_parasitics $::env(RESULTS_DIR)/9_detail_route.spef
  set stage detail_route
  source $::env(FLOW_DIR)/report_stage.tcl
}
