# Placement-time repair: electrical rules, then setup with ideal clocks

source $::env(FLOW_DIR)/database.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# scan_en and scan_mode are held at 0 by case analysis in the func mode. The input buffers would skip
# them, and scan_en would keep all its loads, so the case analysis is lifted while every input gets its
# buffer and scan_en gets its buffer tree.
set test_ports [get_ports [list $::env(SCAN_ENABLE) scan_mode]]
unset_case_analysis $test_ports

# Input buffers
# Each input pin drives one buffer beside it, so the block's input load is that buffer's.
buffer_ports -inputs

# Setup repair may remove an input buffer and hang its loads on the pin, as it did to one residual
# header bit, so the nets from the input pins to their buffers are left alone from here on.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
}

repair_design
set_case_analysis 0 $test_ports
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]

estimate_parasitics -placement
with_decision_margin {repair_timing -setup -setup_margin 0 -skip_vt_swap}

write_db $::env(RESULTS_DIR)/5_repair.odb
write_def $::env(RESULTS_DIR)/5_repair.def
