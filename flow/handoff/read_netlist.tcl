source [file dirname [info script]]/libraries.tcl
suppress_msg 1212
set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# netlist of the corner, linked with no black boxes
foreach library [handoff_libraries $corner] {
  read_liberty $library
}
read_verilog $folder/$design.v
if {![link_design -no_black_boxes $design]} {
  puts "FAIL $design: cells without a timing view"
  exit 1
}
set unlinked [lmap cell [get_cells *] {expr {[$cell liberty_cell] eq "NULL" ? [get_full_name $cell] : [continue]}}]
if {[llength $unlinked]} {
  puts "FAIL [llength $unlinked] cells without a timing view: [lrange $unlinked 0 9]"
  exit 1
}

# every driven net has its parasitics
# A driver with no load and no wire (an unused full adder output, say) has nothing to extract and no SPEF entry.
# The timer still lists such an output when the netlist leaves it without a net, and returns NULL for its net.
read_spef $folder/${design}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL no annotation summary"
  exit 1
}
set missing {}
set unloaded 0
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listed 1
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set listed 0
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  puts "FAIL [llength $missing] drivers without parasitics, $partial with part of them: [lrange $missing 0 9]"
  exit 1
}

# constraints of the mode as handed off
read_sdc $folder/${design}_$mode.sdc
source checks/locked_period.tcl
check_locked_period $::env(HANDOFF_LIMITS) $mode $folder/${design}_$mode.sdc
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "%s %s %s: %d cells linked, parasitics on every loaded driver (%d unloaded without), setup WNS %.1f ps, hold WNS %.1f ps" \
  $design $mode $corner [llength [get_cells *]] $unloaded $setup $hold]

# same slacks as the source constraints where they were measured
set status PASS
set channel [open $::env(HANDOFF_SLACKS)]
foreach line [split [read $channel] \n] {
  lassign $line measured source_setup source_hold
  if {$measured ne $corner} continue
  if {abs($setup - $source_setup) > 0.01 || abs($hold - $source_hold) > 0.01} {
    set status FAIL
    append summary [format ", source constraints gave %.1f ps and %.1f ps" $source_setup $source_hold]
  }
}
close $channel
puts "$status $summary"
if {$status eq "FAIL"} {
  exit 1
}
