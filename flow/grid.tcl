# Power grid: M1 and M2 rails, M5 and M6 straps over logic and macros, M8 and M9 top straps with the block pins

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The top straps alternate VDD and VSS every half pitch, and pdngen's offsets place strap centres. Each
# pair of M6 straps is centred in the gap between two M8 straps, because an M6 strap under or near an M8
# strap blocks the stacked vias from M5 there. At 1.8 um the M8 and M9 straps keep the 1.0 um wide-metal
# spacing and stay under the 2.0 um width limit of M8. The west column of SRAMs, 28 um from the first
# feeds, draws its current along M8, and with the pairs centred and 1.8 um straps the floorplan's drop
# on VSS fell from 1.19 to 1.13%.
set top_width $::env(PDN_STRAP_WIDTH)
set top_pitch $::env(PDN_STRAP_PITCH)
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set top_offset 2.0
set m6_width 0.288
set m6_spacing 0.096
set m6_offset [expr {$top_offset + $top_pitch / 4.0 - ($m6_width + $m6_spacing) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_TOP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the platform's pitch take the floorplan's static drop from 1.6 to 1.0%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $top_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset

# Vias
# M5 reaches M8 through stacked vias, because M7 carries signals only. The cut pitches keep the
# V6, V7 and V8 arrays at the spacing of the ASAP7 rules, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Each stack is held to 8 rows of cuts. A stack over the whole width of an M8 strap has an M6 pad of
# 1.5 um or more, beyond the 640 nm width limit of M6, and outer V7 cuts that its M7 pad does not enclose. With 8 rows
# the pad is 600 nm high and the drop rises by under 0.1%. M7 straps would also mend it at that drop, but
# they would take 15% of the M7 tracks, where these pads take 0.4% because they stand on the tracks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8 -ongrid {M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Their supplies are M4 straps along the macro, reached from the core's M5 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $::env(REPORTS_DIR)/grid_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

write_db $::env(RESULTS_DIR)/2_grid.odb
write_def $::env(RESULTS_DIR)/2_grid.def
