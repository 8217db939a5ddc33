# Settings of the 1.125 GHz tile, read after those of release 1.0 (flow/tile/config.mk and backend.mk), which
# they override. Only the rules of the fast tile read this file.

# sources of the fast grade
export SYNTH_NETLIST_FILES = build/rtu_tile_fast/synth.v
export SDC_FILE = constraints/rtu_tile_fast.sdc
export TILE_SDC_FILE = constraints/rtu_tile_fast.sdc

# the outline and core of release 1.0
export PRE_FLOORPLAN_TCL = flow/tile_fast/floorplan.tcl
