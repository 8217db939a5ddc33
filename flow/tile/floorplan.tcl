set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set site [$port_buffer getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]

# cell area at placement
# Flops count as their scan twins and every port gets a buffer. Timing-driven placement keeps its repairs,
# which added 3% at the first placement of the tile with three FMA units (3168 to 3255 um2).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set ports [llength [$block getBTerms]]
set cell_area [expr {($cell_area + $ports * [$port_buffer getWidth] * [$port_buffer getHeight]) / $dbu / $dbu}]
set cell_area [expr {$cell_area * 1.03}]

# core of 32 bit bands
# Each band has the same whole number of rows, as many as keep the core at least 1.5 times wider than tall.
set core_area [expr {$cell_area / 0.58}]
set bands 32
set band_rows [expr {int(sqrt($core_area / 1.5) / ($bands * $row_height))}]
set core_height [expr {$bands * $band_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# die with room for the west pins
set margin_x [expr {40 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# the floorplan step reads the die and core from these
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, %d rows a band" $cell_area $core_width $core_height $band_rows]
