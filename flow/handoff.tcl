# Hand-off views of a routed database
# HANDOFF_VIEW picks the session: "abstract" writes the LEF and both netlists, "constraints" the SDC of
# one mode, "corner" the Liberty model and SPEF of one corner. Each corner gets a session of its own,
# because with several corners loaded a fast model takes the slow corner's clock-to-output.

set ::clock_tree_built 1
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

if {$view eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set timing_corners [list $corner]
  set ::timing_model_view 1
}
source $::env(FLOW_DIR)/database.tcl

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    set physical_only [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
    write_verilog -remove_cells $physical_only $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/$design.pg.v
  }
  constraints {
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/$design.$::env(HANDOFF_MODE).sdc
  }
  corner {
    set_propagated_clock [all_clocks]

    # ASAP7 has one set of extraction rules, so the three corners' SPEF files hold the same parasitics.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$design.$corner.spef
    read_spef $out/$design.$corner.spef
    write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib
  }
  default {
    error "handoff: unknown view $view"
  }
}
