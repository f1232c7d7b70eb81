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
# The core is sized from the netlist's cell area (with scan twins) and the macro area.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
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
export PDN_STRAP_WIDTH = 1.6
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

# New cells of placement and repair are LVT, so that the SLVT share stays the one synthesis set.
export REPAIR_DONT_USE = *_ASAP7_75t_SL
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
