# Settings of the spare top of release 1.3, read after those of release 1.0 (flow/top/config.mk and backend.mk),
# which they override. Only the rules of the spare top read this file.

export SYNTH_NETLIST_FILES = build/rtu_top_spare/synth.v

# spare cells after global placement, then the scan chains
export POST_GLOBAL_PLACE_TCL = flow/top_spare/post_place.tcl

# one cluster of spares, as in the spare tile
export SPARE_MIX = NAND2x1_ASAP7_75t_L:nand:4 NOR2x1_ASAP7_75t_L:nor:2 INVx1_ASAP7_75t_L:inv:4 \
                   AOI22x1_ASAP7_75t_L:aoi:1 OAI22x1_ASAP7_75t_L:oai:1 AO22x1_ASAP7_75t_L:mux:1 BUFx2_ASAP7_75t_L:buf:1 \
                   SDFHx1_ASAP7_75t_L:flop:1
export SPARE_CLUSTER_WIDTH = 3.24
export SPARE_CLUSTER_ROWS = 3
export SPARE_KEEPOUT = 3

# a grid over the rows where registers lie within 20 um, and denser clusters at the APB bridge and registers, the feeder's control and the
# result collection
# The two clusters at the bridge also hold a flop on pclk, for a register that needs write data the bridge
# no longer holds.
export SPARE_GRID = 4 10
export SPARE_GRID_REACH = 20
export SPARE_ZONE_PITCH = 6
export SPARE_ZONES = bridge u_apb_bridge.* 2 2 registers u_regs.* 2 0 \
                     feeder {u_feeder.[a-z]*_valid*} 2 0 results u_result_collect.* 2 0
