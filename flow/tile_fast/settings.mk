# Settings of the 1.125 GHz tile, read after those of release 1.0 (flow/tile/config.mk and backend.mk), which
# they override. Only the rules of the fast tile read this file.

# sources of the fast grade
export SYNTH_NETLIST_FILES = build/rtu_tile_fast/synth.v
export SDC_FILE = constraints/rtu_tile_fast.sdc
export TILE_SDC_FILE = constraints/rtu_tile_fast.sdc

# the outline and core of release 1.0
export PRE_FLOORPLAN_TCL = flow/tile_fast/floorplan.tcl

# one free site either side of each cell in global placement
# The fast tile's global route ended with 4 gcell edges one track over the adjusted capacity (tile-fast-4),
# all on the operand buffer's register column at x = 25.7 um, between y = 23 and 27 um. The flops' own M2
# leaves M4 and M6 as the only east-west layers over a column, and the nets over those edges were short ones
# of a compare cone that the placer had packed into the gaps on both sides of the column, and of the hold
# buffers before the column's inputs. The padding spreads such cones: 219 logic cells in place of 293 in the
# 8 x 8.5 um box around those edges, and no edge over capacity after any round of repair (runs record,
# tile-fast-5 and tile-fast-6).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
