# SLVT share of the logic cells in a DEF, against the specification's cap (run in openroad or the router)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Macros, taps and fill carry no logic and are not counted.
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match $::env(SLVT_CELL_PATTERN) [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt_share: no logic cells in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set limit $::env(SLVT_MAX_PCT)
set detail [format "%d of %d cells, %.2f%% (limit %.1f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL slvt_share: $detail"
  exit 1
}
puts "PASS slvt_share: $detail"
