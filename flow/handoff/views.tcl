source [file dirname [info script]]/libraries.tcl
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set design $::env(HANDOFF_DESIGN)

# one corner in the session
# Several corners in one session would give the fast view the slow clock to output.
foreach library [handoff_libraries $corner] {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_sdc $::env(HANDOFF_SDC)
source checks/locked_period.tcl
check_locked_period $::env(HANDOFF_LIMITS) func $::env(HANDOFF_SDC)
read_spef $folder/${design}_$corner.spef
set_propagated_clock [all_clocks]

# the tree's latency is inside the model, the source latency is the integrator's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

# abstract and netlists once, with the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef

  # fill, tap and decap cells have no signal pins
  set physical {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {![llength $signals]} {
      dict set physical [$master getName] 1
    }
  }
  puts "physical-only cells: [lsort [dict keys $physical]]"
  write_verilog -remove_cells [dict keys $physical] $folder/$design.v
  write_verilog -include_pwr_gnd $folder/${design}_physical.v
}
