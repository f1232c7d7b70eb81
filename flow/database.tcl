# Open the database of an earlier stage with its libraries and constraints

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted wires
# The port budgets count from the register nearest the mean clock arrival, and the extracted clock wires
# move that mean by a few ps, so the constraints are read again on them. Without this the routed repair
# took its port budgets 4.8 ps early and left input paths that sign-off found short.
proc read_parasitics {spef} {
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Sizing keeps each cell's threshold voltage and new cells are LVT, so that placement and repair keep
# the SLVT share that synthesis set against the specification's 32% cap.
set_dont_use $::env(REPAIR_DONT_USE)
set_opt_config -keep_sizing_vt 1

# Decision margin
# The specification keeps DECISION_MARGIN_PS of setup slack at SS on the decision's cost stage (paths into
# the cost registers) and its select cycle (paths into the select queues' entries), for ECO-1's bias. Setup
# repair sees that margin, and DECISION_FLOW_EXTRA_PS more for the gap between the flow's wire estimates and
# extraction, as setup uncertainty on those registers' clock pins, which counts only where they capture.
# A pin's uncertainty takes the place of its clock's, so the clock's is added in. The margin is set for the
# repair alone; reports and checks read the constraints without it. The change in slack is measured, so a
# tool that added the clock's uncertainty twice, or ignored the pins, stops the stage.
proc decision_margin_pins {} {
  return [get_pins -quiet {u_core.u_decision.cost_*/CLK u_core.u_select_levels.entry_*/CLK
    u_core.u_select_recon.entry_*/CLK}]
}
proc decision_slack {data} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $data] 0] slack]
}
proc with_decision_margin {script} {
  set pins [decision_margin_pins]
  if {[llength $pins] == 0} {
    error "decision margin: no decision registers found"
  }
  set data [get_pins -quiet {u_core.u_decision.cost_*/D u_core.u_select_levels.entry_*/D
    u_core.u_select_recon.entry_*/D}]
  set margin [expr {$::env(DECISION_MARGIN_PS) + $::env(DECISION_FLOW_EXTRA_PS)}]
  set before [decision_slack $data]
  # The margin alone first: the slack then moves by the margin less the clock's uncertainty.
  set_clock_uncertainty -setup $margin $pins
  set clock_uncertainty [expr {$margin - ($before - [decision_slack $data])}]
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $margin}] $pins
  set after [decision_slack $data]
  puts [format "decision margin: %.1f ps over the clock's %.1f ps on %d clock pins, worst decision slack %.1f ps, %.1f ps with it" \
    $margin $clock_uncertainty [llength $pins] $before $after]
  if {abs(($before - $after) - $margin) > 0.5} {
    error [format "decision margin: slack moved %.1f ps, not %.1f ps" [expr {$before - $after}] $margin]
  }
  uplevel 1 $script
  unset_clock_uncertainty -setup $pins
}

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
proc repair_setup {{slvt 1} {margin ""}} {
  if {$margin eq ""} {
    set margin $::env(SETUP_MARGIN)
  }
  set scan_flops {}
  foreach pair $::env(SCAN_FLOP_MAP) {
    lappend scan_flops "[lindex [split $pair :] 1]_ASAP7_75t_*"
  }
  if {$slvt} {
    set_opt_config -keep_sizing_vt 0
    unset_dont_use $::env(REPAIR_DONT_USE)
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use $scan_flops
    with_decision_margin {repair_timing -setup -setup_margin $margin}
  } else {
    unset_dont_use [lmap pattern $scan_flops {string map {* L} $pattern}]
    with_decision_margin {repair_timing -setup -setup_margin $margin -skip_vt_swap}
  }
  set_dont_use $scan_flops
  set_dont_use $::env(REPAIR_DONT_USE)
  set_opt_config -keep_sizing_vt 1
}
