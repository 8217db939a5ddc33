# routing resources by layer
# M3 keeps the reserve of release 1.0 for the cells' pins, M2 a little less. M4 to M7 keep none: the operand bus
# runs north and south in the 12 um centre channel, beside tiles and without cells, where about 600 wires meet
# about 770 vertical tracks on M3, M5 and M7, and the buses cross column A in the channels between the rows of
# tiles. A reserve of 0.15 above M2 left too few tracks (run compact-2); 0.05 above M3, and then none above M3,
# left one gcell edge one track over where the operand registers enter the channel below the first row (runs
# compact-7 and compact-8).
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0

# settings of the layout tool's own, kept with the tool's other files
source $::env(LAYOUT_TOOL_SETTINGS)
