# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 straps over everything, M8 and M9 mesh with the pins on M9
# M8 runs at half the M7 and M9 pitch, so that an M7 strap is fed every 5.4 um. The memories draw up to 14 mA each
# through the few M7 straps that cross them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}

# The kit's deck wants 45 nm between V6 cuts where pdngen packs them at 34, and V8 cuts farther apart than pdngen's default.
# The stack from the rails to each M7 strap is two cuts wide. At the full strap width, its pads on M3 and M5
# closed every vertical track under the strap, and gcells there kept 3 to 6 of about 30 tracks, where the
# operand trees' trunks run up the feeder (run top-final-5 and the runs after it). Each stack carries only the
# current of the top's own cells, which fill 7% of the rows; V5 has one cut in any case.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles join the M7 straps from their M6 pins
define_pdn_grid -name tiles -macro -cells rtu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: straps of both nets over every macro, laid out from its own supply pins
# An SRAM's supply pins are M4 stripes across its width. M5 straps of both nets cross every stripe at 1.08 um, and
# M6 straps over every second stripe carry the current sideways to the M7 straps. Each grid reaches far enough past
# its macro that its M6 straps cross a whole M7 strap of each net, whatever the macro's width and place. With one
# M7 strap over the 8.4 um tmax store, the M7 offset once had to be set by hand to give it a strap of each net.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m7_reach [expr {10.8 + 0.544}]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [regexp {^fake(ram|regfile)} [$master getName]]} {
    dict set masters [$master getName] $master
  }
}
dict for {name master} $masters {
  set width [expr {[$master getWidth] / $dbu}]
  set stripes {}
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend stripes [expr {[$box yMin] / $dbu}]
    }
  }
  set stripes [lsort -real $stripes]
  set stripe_pitch [expr {[lindex $stripes 1] - [lindex $stripes 0]}]
  set halo_x [expr {max($::env(MACRO_ROWS_HALO_X), ceil(($m7_reach - $width) / 2.0))}]
  define_pdn_grid -name memory_$name -macro -cells $name -voltage_domains CORE -halo [list $halo_x $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_stripe -grid memory_$name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid memory_$name -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {2 * $stripe_pitch}] -offset 0.513
  # The cut pitch also keeps these via names apart from the tile's own. The GDS merge joins cells by name, and a
  # VIA45 of the default pitch here redrew the one inside rtu_tile.
  add_pdn_connect -grid memory_$name -layers {M4 M5} -cut_pitch 0.078
  add_pdn_connect -grid memory_$name -layers {M5 M6} -cut_pitch 0.078
  add_pdn_connect -grid memory_$name -layers {M6 M7} -cut_pitch 0.078
}
