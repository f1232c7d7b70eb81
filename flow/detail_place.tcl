# Detailed placement and the placement reports

source $::env(FLOW_DIR)/database.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/place_illegal.rpt

write_db $::env(RESULTS_DIR)/6_placed.odb
write_def $::env(RESULTS_DIR)/6_placed.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/6_placed.v

source $::env(FLOW_DIR)/report_place.tcl
