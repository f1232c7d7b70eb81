# Ibisbill-ACT layout settings, by stage of the flow

export DESIGN_NAME = ibisbill_act
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Libraries
# Setup is judged at SS, and synthesis maps to LVT and SLVT, so placement reads those views only.
export ASAP7_USE_VT = LVT SLVT
export LIB_CORNER = SS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

# Floorplan
# The outline was fixed at RTL freeze. The netlist then held 19,344.8 um2 of cells, with every flop at
# the size of its scan twin, and the macros 17,236.8 um2. At 56% utilization that is a core of
# 65,324 um2, and at 1.6:1 it is 323.3 x 202.1 um, which rounds to 5,987 sites of 0.054 um by 748 rows
# of 0.27 um. The floorplan check holds the measured utilization and the aspect ratio to these targets.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_SITES = 5987
export CORE_ROWS = 748
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_CHANNEL = 18.36
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TOP_LAYER = M9
export PDN_STRAP_WIDTH = 1.8
export PDN_STRAP_PITCH = 8.0
export PDN_FEED_COLUMNS = 5
export PDN_FEED_ROWS = 3
export PDN_FEED_PITCH = 60
export PDN_FEED_SIZE = 16
export PDN_LOGIC_POWER_MW = 85
export PDN_MACRO_POWER_MW = fakeram_256x64=3.0 fakeram7_256x32=2.0 fakeram7_256x34=2.0
export PDN_SUPPLY_V = 0.63

# Scan
export SCAN_CHAINS = 16
# Synthesis maps every flop to DFFHQNx1 to x3, whose scan twins have the same drive and QN only.
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.64
# The rec_ flops and the head of their buffer stand in rows under the rec_ pins, 8 um past either end,
# the rec_ flops in the rows nearest the pins.
export PORT_FLOP_PINS = rec_*
export PORT_FLOP_CELLS = u_core.u_output_recon.rec_* u_core.u_output_recon.gen_head*
export PORT_FLOP_MARGIN = 8.0
export PORT_FLOP_DENSITY = 0.5

# New cells of placement and repair are LVT, so that the SLVT share stays the one synthesis set.
export REPAIR_DONT_USE = *_ASAP7_75t_SL
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L

# Clock tree
# From the tree on, hold is repaired at FF beside setup at SS.
export TIMING_CORNERS = SS FF
# The tree is built of SLVT buffers. With LVT ones it reached the registers after 410 to 440 ps at SS, and
# the 5% derates on that latency took about 40 ps from every path between branches and from every port.
# No BUFx4: on layout N one stood in the trunk at level 4 with a delay of 56 ps beside BUFx12s of 37 ps,
# and the registers under it came last, 57.6 ps from the earliest.
export CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
# Clock wires are estimated and routed on M5 and M6, whose resistance is well under the platform's average.
export CTS_WIRE_LAYER = M5
export CTS_LAYERS = M5-M6
# Each SRAM's clock gate is an SLVT ICGx2, fed from the tree two levels above the nearest register leaf.
# The gate driving the SRAM's 25 fF clock pin is about 45 ps slower than the SLVT buffer that clocked the
# SRAMs of layout J from one level up. Fed from one level up, the gated SRAMs were 30 to 59 ps behind the
# flops' mean at SS, over the 30 ps that the read paths allow, and an ICGx4 there still left the latest
# 38 ps behind. From two levels up they were 8 ps ahead to 25 ps behind, the flop skew 39.5 ps, and the
# hold cells at the SRAM inputs fell from 596 to 339.
export CTS_MACRO_GATE = ICGx2_ASAP7_75t_SL
export CTS_MACRO_LEVELS = 2
export SETUP_MARGIN = 0
# The repair on extracted wires aims 2 ps past zero. Layout K met setup with 0.6 ps in the flow's extraction,
# and sign-off read a miss of 0.14 ps on rec_ready into rec_first.
export ROUTED_SETUP_MARGIN = 2
export HOLD_MARGIN = 5
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Global route
# Hold keeps the clock tree's 5 ps here. A 15 ps margin, to cover the 10 ps that hold loses from the global
# routes to extraction, took 15,000 hold buffers and left the detailed route with 62 violations.
export GRT_HOLD_MARGIN = 5
# Signals use M2 to M7. M2 and M3 give up more of their capacity, because pin access and the M1 and M2
# rails crowd them, and leaving them room keeps detailed routing short.
export GRT_LAYER_ADJUSTMENTS = M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
# M6 over the macros keeps half of its tracks for the detailed route.
export GRT_MACRO_M6_ADJUSTMENT = 0.5

# Detailed route
export ROUTED_HOLD_MARGIN = 0
# The router draws no wires on M1 and reaches the cells' M1 pins from M2. Its own M1 wires and patches
# beside the cells' vias broke the kit's rule that V0 is exactly as wide as the M1 over it (V0.M1.AUX.3,
# in sign-off's drc), which stock blocks, routed from M2, do not break.
export DRT_BOTTOM_LAYER = M2
export DRT_TOP_LAYER = M7

# Fill
# Every row gap is filled with plain fillers, because decap cells placed after routing can break the
# spacing to wires. Each threshold voltage needs its own, since a gap takes the implant of its neighbours.
# The taps stay.
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Checks of the routed design
# Flop skew is bounded at 7.5% of the period (50 ps at 1.5 GHz): the tree's own 30 ps, 10 ps for what
# routing and extraction add, and 10 ps that setup repair may move clock pins by on purpose. An SRAM may
# be clocked up to 60 ps ahead of the flops' mean, which its input paths can give up, and up to 30 ps
# after it, which its read path can give up (about 380 ps from the read to the capture flop). The port
# registers are reported against the flops' mean, and sign-off holds them to its window.
export CLOCK_CHECK_PORTS = clk {res_* lvl_* rec_*} pclk {apb_*}
export CLOCK_CHECK_FLOP_SKEW_PCT = 7.5
export CLOCK_CHECK_SRAM_EARLY = 60
export CLOCK_CHECK_SRAM_LATE = 30
export SLVT_CELL_PATTERN = *_ASAP7_75t_SL
export SLVT_MAX_PCT = 32
# The decision's cost stage and select cycle keep 20 ps at SS for ECO-1, about twice what its repaired trial took.
export DECISION_MARGIN_PS = 20
# Setup repair keeps that margin on the decision's registers, and this much more for the gap between the
# wire estimates that repair reads and the extracted wires of the final layout (flow/database.tcl).
export DECISION_FLOW_EXTRA_PS = 5
