export DESIGN_NAME = rtu_top
export DESIGN_NICKNAME = rtu_top
export PLATFORM = asap7

# hardened tile (TILE_LEF, TILE_SLOW_LIB and TILE_FAST_LIB come from flow/top/top.mk) and SRAMs
MEMORIES = fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(TILE_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(TILE_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_NETLIST_FILES = build/rtu_top/synth.v
export SDC_FILE = constraints/rtu_top.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_FAST_LIB)

# floorplan: column of tiles, scan flops, SRAM column, pins, power grid
export PRE_FLOORPLAN_TCL = flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/top/scan.tcl
export MACRO_PLACEMENT_TCL = flow/top/macros.tcl
export POST_MACRO_PLACE_TCL = flow/top/pins.tcl
export PDN_TCL = flow/top/pdn.tcl
export CORE_MARGIN = 2.16
export TILE_CHANNEL = 10
export FEEDER_WIDTH = 36
export RESULT_WIDTH = 24
export MACRO_SPACING = 2
# The macros are placed by script. A halo here would have the macro placer soft-block the feeder around the fixed macros.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# no rows from TILE_STRIP um west of the tile column to MOUTH_DEPTH um inside the channels (see macros.tcl)
export TILE_STRIP = 2
export MOUTH_DEPTH = 5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# global placement, then the scan chains
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/top/scan.tcl
