# Ibisbill-ACT timing constraints, scan shift mode (ps, fF)

# Clocks
# Both clocks run at 100 MHz from the tester in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir environment.sdc]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Every port has 4 ns outside the block in this mode. Chains 0 to 14 hold
# clk flops and chain 15 the pclk flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n res_valid res_data[*] res_header[*] lvl_ready rec_ready} $core_scan_inputs]]
set core_outputs [get_ports [concat {res_ready lvl_valid lvl_data[*] lvl_first lvl_last lvl_tag[*] lvl_ycgco rec_valid rec_data[*] rec_first rec_last rec_tag[*]} $core_scan_outputs]]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

source [file join $constraints_dir crossings.sdc]
