# Placement reports: worst paths at SS with ideal clocks, area, congestion estimate, scan enable tree

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set fanout [open $::env(REPORTS_DIR)/place_scan_enable.txt w]
puts $fanout "scan_enable_port_loads [llength [$scan_enable getITerms]]"
close $fanout

# Threshold voltage mix
# The specification caps SLVT at 32% of the cells; placement keeps each cell's voltage and adds LVT only.
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set mix [open $::env(REPORTS_DIR)/place_vt.txt w]
puts $mix [format "cells %d slvt %d slvt_pct %.1f" $logic $slvt [expr {100.0 * $slvt / $logic}]]
close $mix

# Congestion estimate
# The database is written before this, so the global routes here serve the report alone.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
