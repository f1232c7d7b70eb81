# Floorplan: outline from the measured areas, macros, taps and pins

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Measured areas
# Flops are counted at the size of their scan twins, because the swap follows this stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twin_area {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $vt]
    set master [$db findMaster ${scan}_ASAP7_75t_$tag]
    dict set twin_area ${plain}_ASAP7_75t_$tag [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline is fixed since RTL freeze, at the size that the measured areas gave then (CORE_SITES by
# CORE_ROWS). The measured utilization is still reported, and the floorplan check holds it to its range.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set sites $::env(CORE_SITES)
set rows $::env(CORE_ROWS)

# The margin is a whole number of rows and sites, so the core lies on the die's grid.
set margin $::env(CORE_MARGIN)
set core_box [list $margin $margin [expr {$margin + $sites * $site_width}] [expr {$margin + $rows * $row_height}]]
set die_box [list 0 0 [expr {2 * $margin + $sites * $site_width}] [expr {2 * $margin + $rows * $row_height}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set outline [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "scan_flops %d" $flop_count]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $outline [format "core_area_um2 %.1f" $core_um2]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
puts $outline [format "aspect %.4f" [expr {double([$core dx]) / [$core dy]}]]
close $outline

source $::env(FLOW_DIR)/macros.tcl

# Rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(FLOW_DIR)/pins.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
