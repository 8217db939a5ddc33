# Settings of the spare tile of release 1.3, read after those of release 1.0 (flow/tile/config.mk and backend.mk),
# which they override. Only the rules of the spare tile read this file.

export SYNTH_NETLIST_FILES = build/rtu_tile_spare/synth.v

# spare cells after global placement, then the scan chains
export POST_GLOBAL_PLACE_TCL = flow/tile_spare/post_place.tcl

# one cluster of spares
# Derived from the cells that the ECO of release 1.1 added (clarkia-RTU specification, section Spare cells).
# AO22 stands in for the 2:1 mux, which the library lacks, with one of the inverters on its select.
export SPARE_MIX = NAND2x1_ASAP7_75t_L:nand:4 NOR2x1_ASAP7_75t_L:nor:2 INVx1_ASAP7_75t_L:inv:4 \
                   AOI22x1_ASAP7_75t_L:aoi:1 OAI22x1_ASAP7_75t_L:oai:1 AO22x1_ASAP7_75t_L:mux:1 BUFx2_ASAP7_75t_L:buf:1 \
                   SDFHx1_ASAP7_75t_L:flop:1
export SPARE_CLUSTER_WIDTH = 3.24
export SPARE_CLUSTER_ROWS = 3
export SPARE_KEEPOUT = 0

# four clusters on a grid, two round the schedule's history and one at the hit compare and result registers
export SPARE_GRID = 2 2
export SPARE_ZONE_PITCH = 4
export SPARE_ZONES = schedule u_schedule.* 2 0 compare out_flag* 1 0
