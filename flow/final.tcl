# Fill, supply connections and the final database, DEF and netlist

set ::clock_tree_built 1
set timing_corners $::env(TIMING_CORNERS)
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/final_illegal.rpt

write_db $::env(RESULTS_DIR)/10_final.odb
write_def $::env(RESULTS_DIR)/10_final.def
# Sign-off and the equivalence check read the netlist without fill and taps, which carry no logic.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/10_final.v

# Extraction refuses a layout that the router left with violations, and the clock tree check, which
# reads this SPEF, then fails for want of it.
set routed [open $::env(REPORTS_DIR)/detail_route_drc_count.txt]
set violations [lindex [gets $routed] 1]
close $routed
if {$violations == 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/10_final.spef
  read_parasitics $::env(RESULTS_DIR)/10_final.spef
  set stage final
  source $::env(FLOW_DIR)/report_stage.tcl
} else {
  file delete $::env(RESULTS_DIR)/10_final.spef
  puts "final: $violations router violations, so no extraction"
}
