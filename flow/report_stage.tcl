# Stage reports: worst paths at the setup and hold corners, clock skew, limits, cells and area
# The stage script sets stage and timing_corners and brings its parasitics up to date first.

set setup_corner [lindex $timing_corners 0]
set hold_corner [lindex $timing_corners end]

set report $::env(REPORTS_DIR)/${stage}_timing.txt
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner $hold_corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Summary
# The worst slack of each corner is the least over its path groups.
proc corner_slack {delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -format slack_only
  }
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} [string trim $line] -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "report_stage: no slack found for $delay paths at $corner"
  }
  return $worst
}

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
}
set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $summary [format "setup_wns_ps %s %.1f" $setup_corner [corner_slack max $setup_corner]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %s %.1f" $hold_corner [corner_slack min $hold_corner]]
puts $summary [format "hold_wns_ps %s %.1f" $setup_corner [corner_slack min $setup_corner]]
puts $summary [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
# scan_en is freed for one more reading of hold, which then covers the shift paths into the scan inputs.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
puts $summary [format "hold_wns_ps_with_shift %s %.1f" $hold_corner [corner_slack min $hold_corner]]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
puts $summary "cells $cells"
close $summary
