# gatesyn script: ibisbill_act at SS, LVT and SLVT, for the func constraints
# Usage: gatesyn tools/synth.tcl flat|units OUT_DIR SDC RTL_FILES..
# flat writes the netlist; units keeps every module apart for the cell count
# by unit and writes no netlist.

lassign $argv style out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set srams {fakeram7_256x32 fakeram7_256x34 fakeram_256x64}

set_thread_count 4

# Libraries, SS corner; the first file sets the units (ps, fF)
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# Wires
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}
flow_source $platform/setRC.tcl

# Cells
# Flops are mapped to DFFHQNx1-x3 only, because the scan swap after the
# floorplan replaces each with the SDFH flop of the same drive (QN only).
# DFFHQx4 and the flops with set or clear have no such twin, and the design
# has no falling-edge flop.
# The fractional-drive cells are barred as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDF* DHL* DLL*}
# SLVT cells are priced 15% above their LVT twins to keep the SLVT share
# under the specification's 32%; at the default price it passed 50% on the
# datapath.
set_layout_estimate -figures {leak_price 0.15}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every RTL register keeps its name and polarity, so that the netlist pairs
# with the RTL register by register in equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Design
if {$style eq "units"} {
  set_keep_hierarchy -all -in_place
}
read_rtl -top ibisbill_act {*}$rtl_files

# The units build takes one clock of 666.7 ps for every register in place of
# the constraints, whose exceptions name registers by their flat paths.
if {$style eq "units"} {
  synthesize -period 666.7
} else {
  read_sdc -read_dir /opt/signoff $sdc_file

  # Port delays count from the registers' mean clock arrival, so the tree's
  # latency cancels at the ports. A zero latency tells synthesis so;
  # otherwise it charges the whole estimated tree to every port path.
  set_clock_latency 0 [get_clocks {clk pclk}]

  synthesize -stages $out_dir/stages
}

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# Cells by unit: the first instance below the top, or below u_core
if {$style eq "units"} {
  write_netlist -flat -paths $out_dir/units.v
  set netlist [open $out_dir/units.v r]
  array set unit_cells {}
  array set unit_srams {}
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
      continue
    }
    set path [split $name .]
    if {[lindex $path 0] eq "u_core"} {
      set path [lrange $path 1 end]
    }
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {$master in $srams} {
      incr unit_srams($unit)
    } else {
      incr unit_cells($unit)
    }
  }
  close $netlist
  set report [open $out_dir/cells_by_unit.txt w]
  set total 0
  foreach unit [lsort [array names unit_cells]] {
    set macros [expr {[info exists unit_srams($unit)] ? $unit_srams($unit) : 0}]
    puts $report [format "%-24s %8d cells %3d srams" $unit $unit_cells($unit) $macros]
    incr total $unit_cells($unit)
  }
  puts $report [format "%-24s %8d cells" total $total]
  close $report
  exit 0
}

# Share of SLVT cells among the standard cells
set standard 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $srams} {
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set summary [open $out_dir/cells.txt w]
puts $summary "standard_cells $standard"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_percent %.1f" [expr {100.0 * $slvt / $standard}]]
close $summary

write_netlist $out_dir/ibisbill_act.v
