set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)

# one corner in the session, as for the hand-off views
set libraries [string toupper $corner]_LIB_FILES
if {$corner eq "typical" && ![info exists ::env($libraries)]} {
  set libraries TC_NLDM_LIB_FILES
}
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc constraints/rtu_tile_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# placed wires and ideal clocks stand in for the routed ones until the tile is routed
estimate_parasitics -placement
write_timing_model -library_name rtu_tile_$corner $folder/rtu_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/rtu_tile.lef
}
