# Placement-time repair: electrical rules, then setup with ideal clocks

source $::env(FLOW_DIR)/database.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# scan_en is held at 0 by case analysis in the func mode, which would leave it all its loads, so the
# case analysis is lifted while the electrical rules are repaired and scan_en gets its buffer tree.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_vt_swap

write_db $::env(RESULTS_DIR)/5_repair.odb
write_def $::env(RESULTS_DIR)/5_repair.def
