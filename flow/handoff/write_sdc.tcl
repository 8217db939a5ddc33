source [file dirname [info script]]/libraries.tcl
suppress_msg 1212
set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
set mode $::env(HANDOFF_MODE)
set corners {slow fast}

# routed netlist at both corners
define_corners {*}$corners
foreach corner $corners {
  foreach library [handoff_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_verilog $folder/$design.v
link_design $design
foreach corner $corners {
  read_spef -corner $corner $folder/${design}_$corner.spef
}

# Port budgets refer to the register nearest the mean clock arrival, which the source finds on the routed tree.
# write_sdc names that register, so the written file stands alone.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
source checks/locked_period.tcl
check_locked_period $::env(HANDOFF_LIMITS) $mode $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $folder/${design}_$mode.sdc

# slacks for the read-back to match
set channel [open $::env(HANDOFF_SLACKS) w]
foreach corner $corners {
  puts $channel [format "%s %.3f %.3f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $channel
puts "wrote $folder/${design}_$mode.sdc from $::env(HANDOFF_SOURCE_SDC)"
