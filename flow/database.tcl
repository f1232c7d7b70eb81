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

# Electrical repair on routed wires
# scan_en is freed here too, because the routed wires of its tree gave four clock gates' test pins
# more slew than the placement estimate had. The 10% slew margin covers the gap between the flow's
# extraction and sign-off's, which put those pins 5% over the limit.
proc repair_routed_design {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}

# Setup repair on routed wires
# On routed wires, repair may also swap a cell on a failing path to SLVT. The routed block held 18.6%
# SLVT cells against the 32% cap, and its last misses were short of a few ps on paths that still ran
# through LVT cells. The kit's own bars are set again, since they also cover SLVT cells, and the scan
# flops are then freed, so that a flop at the end of a failing path can take another drive or threshold
# of the same scan cell. On the global routes, whose estimate read about 70 ps worse than the extracted
# wires, the swaps took 24,600 cells to SLVT and the share to 32.0%, so there repair keeps each cell's
# threshold and only the scan flops are freed.
proc repair_setup {{slvt 1}} {
  set scan_flops {}
  foreach pair $::env(SCAN_FLOP_MAP) {
    lappend scan_flops "[lindex [split $pair :] 1]_ASAP7_75t_*"
  }
  if {$slvt} {
    set_opt_config -keep_sizing_vt 0
    unset_dont_use $::env(REPAIR_DONT_USE)
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use $scan_flops
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  } else {
    unset_dont_use [lmap pattern $scan_flops {string map {* L} $pattern}]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap
  }
  set_dont_use $scan_flops
  set_dont_use $::env(REPAIR_DONT_USE)
  set_opt_config -keep_sizing_vt 1
}
