# Global placement, scan stitching by place, and a second placement with the chains

source $::env(FLOW_DIR)/database.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers are rebuilt for the placement by the repair steps.
remove_buffers

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/4_global.odb
write_def $::env(RESULTS_DIR)/4_global.def
