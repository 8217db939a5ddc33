source [file dirname [info script]]/libraries.tcl
suppress_msg 1212
set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
set corner $::env(HANDOFF_CORNER)
set clock_ports $::env(HANDOFF_CLOCKS)

if {$::env(HANDOFF_MEASURE) eq "model"} {
  # the macro's timing view under the wrapper
  read_liberty $folder/${design}_$corner.lib
  read_verilog $::env(HANDOFF_WRAPPER)
  set linked [link_design -no_black_boxes ${design}_wrapper]
} else {
  # the routed netlists of both levels with their parasitics, each block copy at its own path
  foreach library [handoff_libraries $corner 0] {
    read_liberty $library
  }
  foreach netlist $::env(HANDOFF_FLAT_NETLISTS) {
    read_verilog $netlist
  }
  set linked [link_design -no_black_boxes $design]
  read_spef $folder/${design}_$corner.spef
  foreach {block parasitics} $::env(HANDOFF_FLAT_PARASITICS) {
    foreach instance [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $instance] [string map [list CORNER $corner] $parasitics]
    }
  }
}
if {!$linked} {
  puts "FAIL $design: cells without a timing view"
  exit 1
}

# Every clock gets the core period of the level's views constraints and every data port a zero delay on each
# clock, with no driver, load or margin, so a port's slack gives its Liberty check or clock to output directly.
read_sdc $::env(HANDOFF_SDC)
source checks/locked_period.tcl
check_locked_period $::env(HANDOFF_LIMITS) func $::env(HANDOFF_SDC)
set period [format %.3f [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]]
delete_clock [all_clocks]
foreach port $clock_ports {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set inputs [lmap port [all_inputs] {expr {[get_name $port] in $clock_ports ? [continue] : $port}}]
set outputs [all_outputs]
set add {}
foreach port $clock_ports {
  set_input_delay 0 -clock $port {*}$add $inputs
  set_output_delay 0 -clock $port {*}$add $outputs
  set add -add_delay
}

# setup and hold checks of the inputs, latest and earliest clock to output of the outputs
# A port that reaches no pin inside the design is untimed, as its view has no arc for it.
proc measured {port slack {from_period 0}} {
  set net [get_nets -quiet [get_name $port]]
  if {abs($slack) > 1e20 || $net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    return -
  }
  format %.2f [expr {$from_period ? $::period - $slack : $slack}]
}
set channel [open $::env(HANDOFF_PORTS) w]
foreach port $inputs {
  set setup [measured $port [get_property $port slack_max] 1]
  set hold [measured $port [expr {-[get_property $port slack_min]}]]
  puts $channel "[get_name $port] input $setup $hold"
}
foreach port $outputs {
  set late [measured $port [get_property $port slack_max] 1]
  set early [measured $port [get_property $port slack_min]]
  puts $channel "[get_name $port] output $late $early"
}
close $channel
puts "PASS $::env(HANDOFF_MEASURE) $design $corner: [llength $inputs] inputs, [llength $outputs] outputs measured"
