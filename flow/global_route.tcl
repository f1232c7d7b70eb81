# Global route, timing repair on its wires, and antennas

set ::clock_tree_built 1
set timing_corners $::env(TIMING_CORNERS)
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over the macros M6 is the only horizontal layer, and the detailed route of the two-lane netlist
# ended on a short there where more nets crossed a macro than the tracks between its supply straps
# could take. The global router gives M6 less room over every macro, so fewer routes cross them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer M6 -adjustment $::env(GRT_MACRO_M6_ADJUSTMENT)
  }
}

global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/global_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "global_route: before repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair on the global routes
global_route -start_incremental
repair_routed_design
repair_setup 0
repair_hold $::env(GRT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/global_route_congestion_repair.rpt

# Antennas
# The platform's technology LEF states no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.rpt]
}
set antenna_report [open $::env(REPORTS_DIR)/global_route_antenna_count.txt w]
puts $antenna_report "antenna_violations $antennas"
close $antenna_report

# Overflow
# The congestion report lists each gcell edge over its adjusted capacity, whether or not it still has
# free tracks.
set overflow 0
set text [open $::env(REPORTS_DIR)/global_route_congestion_repair.rpt]
while {[gets $text line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr overflow
  }
}
close $text
set overflow_report [open $::env(REPORTS_DIR)/global_route_overflow.txt w]
puts $overflow_report "overflow_edges $overflow"
close $overflow_report

check_placement -verbose -report_file_name $::env(REPORTS_DIR)/global_route_illegal.rpt
write_db $::env(RESULTS_DIR)/8_global_route.odb
write_def $::env(RESULTS_DIR)/8_global_route.def

estimate_parasitics -global_routing
set stage global_route
source $::env(FLOW_DIR)/report_stage.tcl
