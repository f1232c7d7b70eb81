# gatesyn script: an ECO's cone built again on its own, from the equations that scripts/eco_cone.py writes
# Usage: gatesyn tools/eco_cone.tcl speed|area PERIOD_PS OUT_DIR CONE.v TIMING|-

lassign $argv goal period out_dir cone_file timing_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 4

# Libraries and cells as the project's synthesis
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_layout_estimate -figures {leak_price 0.15}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top eco_cone $cone_file

# Every port is timed against one virtual clock, so the cone's deepest path from a start net to a
# register or rewired pin gets the whole period.
create_clock -name cone -period $period
set_input_delay 0 -clock cone [all_inputs]
set_output_delay 0 -clock cone [all_outputs]

# Start nets' arrivals and driven pins' required times on the routed database, where given
if {$timing_file ne "-"} {
  source $timing_file
}

synthesize -goal $goal

report_checks -path_count 3 > $out_dir/cone_paths.txt
report_cell_usage > $out_dir/cone_cells.txt
write_netlist $out_dir/cone_mapped.v
