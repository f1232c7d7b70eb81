# Open the database of an earlier stage with its libraries and constraints

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Sizing keeps each cell's threshold voltage and new cells are LVT, so that placement and repair keep
# the SLVT share that synthesis set against the specification's 32% cap.
set_dont_use $::env(REPAIR_DONT_USE)
set_opt_config -keep_sizing_vt 1

# Hold repair
# scan_en is freed so that the shift paths into the scan inputs get their hold repair too, and delay cells
# are allowed for this step alone.
proc repair_hold {margin} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin -skip_vt_swap
  set_dont_use $::env(HOLD_DELAY_CELLS)
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}
