# Ibisbill-ACT sign-off configuration

include = ["signoff/ibisbill_act.limits.toml", "signoff/ibisbill_act.sources.toml"]
design = "design.json"

# About 123,000 cells and 40 SRAMs in one level; tool time-outs scaled to match.
patience = 8

[files]
synth = "build/synth/ibisbill_act.v"
def = "build/layout/10_final.def"
gds = "build/layout/10_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the workload run, fed at the points of the included sources file
[power]
workload = "test=workload"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits [1:0] are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer in any pclk cycle in which it is idle and apb_psel is high, which is the setup phase, or a later cycle of the access phase when a back-to-back transfer follows with apb_psel held high; address, data and direction hold through both phases, and apb_pready rises only in the access phase, so the slave needs no flag of the access phase"

# SRAM macros of the kit
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# Scan
# The specification budgets the scan ports in shift only. In func they carry
# no function and get a nominal 100 ps outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Registers that the rtl check can't pair by name
# Synthesis names the registers of these multi-dimensional arrays by element and bit, where sign-off's
# RTL reader flattens them, so none of them pairs by name. On layout N the rtl check's random runs then
# left 3,077 registers that they feed unmatched. The equivalence checker proves the synthesized netlist
# equal to the RTL from reset with scan_en alone at 0, and sign-off's equiv check proves the layout
# equal to the synthesized netlist.
[[retimed]]
registers = ["u_core.u_forward_*.combined*", "u_core.u_forward_*.compute_even*", "u_core.u_forward_*.compute_odd*", "u_core.u_forward_*.result_data*", "u_core.u_inverse_*.compute_even*", "u_core.u_inverse_*.compute_odd*", "u_core.u_inverse_*.stage3_value*", "u_core.u_*.g_two_phase_lanes.u_lane_*.group_sum*", "u_core.u_recon_control.beat_*", "u_core.u_recon_control.carry_*", "u_core.u_recon_control.emit_*", "u_core.u_recon_control.leftover_*"]
reason = "synthesis names the elements of these multi-dimensional arrays by index and bit where the RTL reader flattens them, so they pair by no name; make equiv proves the synthesized netlist equal to the RTL with scan_en alone at 0, and the equiv check proves the layout equal to the synthesized netlist"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "reset pins, each into a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req$*"]
reason = "APB request level into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack$*", "u_regfile.core_in_reset*"]
reason = "core acknowledge and core-in-reset levels into the APB side's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_*"]
reason = "address, write data, strobes and write flag, held stable while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.resp_*"]
reason = "read data and error, held stable by the core while the acknowledge is high"
