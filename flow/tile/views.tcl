set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)

# one corner in the session
# With several corners loaded, every view gets the slow corner's clock to output, which hides hold at the top.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)
# VIEW_SDC and VIEW_LIMITS name the constraints and locked limits of another grade; release 1.0 reads its own
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/rtu_tile_views.sdc"}]
read_sdc $sdc
source checks/locked_period.tcl
check_locked_period [expr {[info exists ::env(VIEW_LIMITS)] ? $::env(VIEW_LIMITS) : "signoff/rtu_tile.limits.toml"}] func $sdc
read_spef $::env(VIEW_PARASITICS)
set_propagated_clock [all_clocks]

# the tree's latency is inside the model, the source latency is the top's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rtu_tile_$corner $folder/rtu_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/rtu_tile.lef
}
