# Ibisbill-ACT timing constraints, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 666.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir environment.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Residual link
set residual_inputs [get_ports {res_valid res_data[*] res_header[*]}]
set_input_delay {*}$core_clock -max 300 $residual_inputs
set_input_delay {*}$core_clock -min 0 $residual_inputs
set_output_delay {*}$core_clock -max 300 [get_ports res_ready]
set_output_delay {*}$core_clock -min 0 [get_ports res_ready]

# Levels link
set level_outputs [get_ports {lvl_valid lvl_data[*] lvl_first lvl_last lvl_tag[*] lvl_ycgco}]
set_input_delay {*}$core_clock -max 267 [get_ports lvl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports lvl_ready]
set_output_delay {*}$core_clock -max 267 $level_outputs
set_output_delay {*}$core_clock -min 0 $level_outputs

# Intra port
set recon_outputs [get_ports {rec_valid rec_data[*] rec_first rec_last rec_tag[*]}]
set_input_delay {*}$core_clock -max 433 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rec_ready]
set_output_delay {*}$core_clock -max 433 $recon_outputs
set_output_delay {*}$core_clock -min 0 $recon_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# In this mode scan_in reaches only the scan inputs of the first flops, which
# scan_en holds off, and scan_out shows the last flop of each chain, which
# nothing outside samples. Both get a nominal 100 ps outside the block, on
# the clock of their chain: chains 0 to 14 hold clk flops, chain 15 the pclk
# flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 100 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_clock -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Reset pins
# rst_n and presetn are asynchronous and reach only the first stage of their
# reset synchronizers (scan_mode is 0). The bound is one period of the
# synchronizer's clock; hold is not checked because the second stage filters
# a late or metastable first stage.
set core_reset_first [get_cells {u_reset_core.stage_first*}]
set apb_reset_first [get_cells {u_reset_apb.stage_first*}]
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first

source [file join $constraints_dir crossings.sdc]
