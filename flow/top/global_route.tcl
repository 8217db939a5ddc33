# routing resources by layer
# M4 to M7 carry the buses to the tiles and memories, with no pin access to leave room for. M2 and M3 reach the
# cells' pins, but the top's rows are only 7.4% full (3,562 um2 of cells, taps included, in 48,306 um2 of rows,
# at global route of the run that followed top-final-5), so they keep the same reserve; the tile, whose rows are
# full, keeps the platform's 25% there.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.15

# settings of the layout tool's own, kept with the tool's other files
source $::env(LAYOUT_TOOL_SETTINGS)
