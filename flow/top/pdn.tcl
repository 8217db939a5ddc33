# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 straps over everything, M8 and M9 mesh with the pins on M9
# The M7 offset puts one strap of each net over the tmax store, which is narrower than the 10.8 um pitch. At an
# offset of 2.7 um only its VDD strap crossed it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}

# The kit's deck wants 45 nm between V6 cuts where pdngen packs them at 34, and V8 cuts farther apart than pdngen's default.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles join the M7 straps from their M6 pins
define_pdn_grid -name tiles -macro -cells rtu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs join the M7 straps from their M4 pins
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078

# The tmax store is 8.4 um wide, so one M7 strap of each net crosses it, and its via stacks to the M4 pins have
# a single V5 cut each. That gave 18 mV of drop on VDD and 22 mV on VSS at its 9.8 mW. M5 and M6 straps over
# it spread the current over many more cuts.
define_pdn_grid -name register_file -macro -cells {fakeregfile.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
# The cut pitch also keeps these via names apart from the tile's own. The GDS merge joins cells by name, and a
# VIA45 of the default pitch here redrew the one inside rtu_tile.
add_pdn_connect -grid register_file -layers {M4 M5} -cut_pitch 0.078
add_pdn_connect -grid register_file -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch 0.078
