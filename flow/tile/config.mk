export DESIGN_NAME = rtu_tile
export DESIGN_NICKNAME = rtu_tile
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = build/rtu_tile/synth.v
export SDC_FILE = constraints/rtu_tile.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan, pins, scan flops, power grid and datapath registers
export PRE_FLOORPLAN_TCL = flow/tile/floorplan.tcl
export FOOTPRINT_TCL = flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/tile/scan.tcl
export PDN_TCL = flow/tile/pdn.tcl
export POST_PDN_TCL = flow/tile/place_datapath.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# global placement, then the scan chains
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = flow/tile/scan.tcl
