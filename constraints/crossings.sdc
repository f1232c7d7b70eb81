# Crossings between clk and pclk, the APB handshake of every mode (ps)

# Each crossing is bounded to one core period from the launching register,
# without clock latency, and has no hold check: a level goes through a
# two-flop synchronizer, and a held bus is stable for at least two cycles of
# the capturing clock before the synchronized handshake lets it be read.
set crossing_bound 666.7

# Request level into the core's synchronizer
set request_first [get_cells {*u_regfile*u_sync_req*stage_first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $request_first
set_false_path -hold -from [get_clocks pclk] -to $request_first

# Acknowledge and core-in-reset levels into the APB side's synchronizers
set apb_side_first [get_cells {*u_apb_slave*u_sync_ack*stage_first* *u_apb_slave*u_sync_core_reset*stage_first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_side_first
set_false_path -hold -from [get_clocks clk] -to $apb_side_first

# Address, write flag, write data and strobes, held while the request is high
set request_bus [get_cells {*u_apb_slave*req_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_bus -to [get_clocks clk]
set_false_path -hold -from $request_bus -to [get_clocks clk]

# Read data and error, held by the core while the acknowledge is high
set response_bus [get_cells {*u_regfile*resp_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $response_bus -to [get_clocks pclk]
set_false_path -hold -from $response_bus -to [get_clocks pclk]
