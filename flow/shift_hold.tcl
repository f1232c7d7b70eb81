# Hold repair in the scan shift mode, on the clock trees

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/database.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
estimate_parasitics -placement
puts [format "shift_hold: before repair, hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The func constraints leave the hold of rst_n and presetn into their synchronizers' first flops
# unchecked, while the shift mode times both pins against their clock's mean arrival. Every other
# path was repaired in the func mode with scan_en free, at the same margin, so the reset pins are
# expected to be the only ones that take cells here.
set block [ord::get_db_block]

# Routing took about 10 ps from the reset pins' short paths after this stage, so this session asks
# 15 ps more of them, by an earlier minimum arrival at both pins.
set reset_hold_margin 15
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$reset_hold_margin}] [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$reset_hold_margin}] [get_ports presetn]

set before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_vt_swap
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/shift_hold_illegal.rpt

set report [open $::env(REPORTS_DIR)/shift_hold.txt w]
puts $report "hold_cells_added [expr {[llength [$block getInsts]] - $before}]"
puts $report [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report

write_db $::env(RESULTS_DIR)/7_cts_shift.odb
write_def $::env(RESULTS_DIR)/7_cts_shift.def
