# The 1.125 GHz tile keeps the outline and core of release 1.0, so that a chip's floorplan takes either grade.
# Release 1.0 sized its core from its own synthesis (flow/tile/floorplan.tcl: 58% of the cell area in 32 bit bands
# of 7 rows, 93.042 x 60.480 um, and 40 sites and 4 rows of margin). The [frozen] check of the fast tile compares
# the outline and pins with the layout of release 1.0.
set die_width 97.362
set die_height 62.640
set margin_x 2.160
set margin_y 1.080
set core_width 93.042
set core_height 60.480
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: outline of release 1.0, core %.3f x %.3f um" $core_width $core_height]
