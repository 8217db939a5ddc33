# Settings of the compact top of release 1.4, read after those of release 1.0 (flow/top/config.mk and
# backend.mk), which they override. Only the rules of the compact top read this file.

# the synthesis of the sources of release 1.3 (the patches of release 1.1, then those of the metal-only change)
export SYNTH_NETLIST_FILES = build/rtu_top_metal/synth.v

# two columns of tiles: die, core and rows, then the tiles, SRAMs, blockages and rows, then the pins
export PRE_FLOORPLAN_TCL = flow/top_compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/top_compact/macros.tcl
export POST_MACRO_PLACE_TCL = flow/top_compact/pins.tcl
export TILE_ROWS = 4
export CENTRE_CHANNEL = 12

# bus registers, fixed beside the channels that carry the buses across column A, and the operand bus taps at the
# channels' mouths
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/top_compact/pre_place.tcl
export BUS_BLOCK_WIDTH = 32
export OPERAND_TAP_BUFFER = BUFx6f_ASAP7_75t_L
export OPERAND_TAP_COLUMNS = 40
export OPERAND_THREE_TAP_SHARE = 0.41

# spare cells and the operand bus taps' sites after global placement, then the scan chains
export POST_GLOBAL_PLACE_TCL = flow/top_compact/post_place.tcl

# one cluster of spares, as in the spare tile and the spare top of release 1.3
export SPARE_MIX = NAND2x1_ASAP7_75t_L:nand:4 NOR2x1_ASAP7_75t_L:nor:2 INVx1_ASAP7_75t_L:inv:4 \
                   AOI22x1_ASAP7_75t_L:aoi:1 OAI22x1_ASAP7_75t_L:oai:1 AO22x1_ASAP7_75t_L:mux:1 BUFx2_ASAP7_75t_L:buf:1 \
                   SDFHx1_ASAP7_75t_L:flop:1
export SPARE_CLUSTER_WIDTH = 3.24
export SPARE_CLUSTER_ROWS = 3
export SPARE_KEEPOUT = 3

# The rules of release 1.3 on the square outline: a grid of about the same pitch as the spare top's (49 by 60 um
# there, 51 by 61 um here) over the rows where registers lie within 20 um, and denser clusters at the APB bridge,
# with a flop on pclk in each of its two, the registers, the feeder's control and the result collection.
export SPARE_GRID = 6 5
export SPARE_GRID_REACH = 20
export SPARE_ZONE_PITCH = 6
export SPARE_ZONES = bridge u_apb_bridge.* 2 2 registers u_regs.* 2 0 \
                     feeder {u_feeder.[a-z]*_valid*} 2 0 results u_result_collect.* 2 0

# global route with resources by layer
export PRE_GLOBAL_ROUTE_TCL = flow/top_compact/global_route.tcl

# the ECO stage's hold margin
# Flat timing with the eight tiles times the input ports from the mean clock of every register, the tiles' own
# among them, which lies about 10 ps earlier at the fast corner than the top's alone; with 8 ps of margin the
# west inputs missed hold there by up to 3.4 ps (run compact-16). More margin in the earlier repairs put hold
# buffers where the global route then went one track over (runs compact-17 to compact-19).
export ECO_HOLD_MARGIN = 17
