set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set report $::env(FLAT_REPORT)

suppress_msg 1212

# cells and SRAMs of the corner
# The SRAMs have a typical view only, which the top SDC derates.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
  }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $library/$memory.lib
}

# both levels, linked at the top
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rtu_top

# parasitics of the top and of each tile copy
set tiles [lsort [lmap cell [get_cells -filter "ref_name == rtu_tile" *] {get_full_name $cell}]]
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set tile_parasitics $::env(FLAT_TILE_PARASITICS)
if {$top_parasitics ne ""} {
  read_spef $top_parasitics/$process.spef
}
if {$tile_parasitics ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $tile_parasitics/$process.spef
  }
}

# A placed level has no clock tree yet, so clocks stay ideal unless both levels come with parasitics. A placed top
# with its estimated wires and the routed tiles (FLAT_CLOCKS = ideal) keeps them ideal as well.
set propagated [expr {$top_parasitics ne "" && $tile_parasitics ne "" && \
  !([info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal")}]
set ::clock_tree_built $propagated

# constraints of the level and mode, at the period locked for them
set sdc $::env(FLAT_SDC)
read_sdc $sdc
source checks/locked_period.tcl
set period [check_locked_period $::env(FLAT_LIMITS) $mode $sdc]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# slack and paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set parasitics [format "top %s, tiles %s, %s clocks" [expr {$top_parasitics eq "" ? "without parasitics" : \
  ([info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal" ? "estimated" : "extracted")}] \
  [expr {$tile_parasitics eq "" ? "without parasitics" : "extracted"}] [expr {$propagated ? "propagated" : "ideal"}]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set summary [format "flat %s %s %s at %.3f ps: setup WNS %.1f ps TNS %.1f ps (%d ends), hold WNS %.1f ps TNS %.1f ps (%d ends), %d tiles, %s" \
  $design $mode $corner $period $setup $total $setup_count $hold $hold_total $hold_count [llength $tiles] $parasitics]
set status [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]

set channel [open $report w]
puts $channel "$status $summary"
close $channel
# the operand bus into each tile, at the first cells behind its operand pins
set channel [open $report a]
foreach tile $tiles {
  set setup_slack ""
  set hold_slack ""
  foreach port [get_pins -quiet $tile/op_*] {
    set name [get_full_name $port]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      if {[get_full_name $load] eq $name || ![string match $tile/* [get_full_name $load]]} {
        continue
      }
      set late [get_property $load slack_max]
      set early [get_property $load slack_min]
      if {$setup_slack eq "" || $late < $setup_slack} {
        set setup_slack $late
      }
      if {$hold_slack eq "" || $early < $hold_slack} {
        set hold_slack $early
      }
    }
  }
  if {$setup_slack eq ""} {
    puts $channel "FAIL no operand pin of $tile reaches a cell"
    continue
  }
  puts $channel [format "op_* into %s: setup slack %.1f ps, hold slack %.1f ps at the first cells" $tile $setup_slack $hold_slack]
}
close $channel
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

puts "$status $summary"
if {$status eq "FAIL"} {
  exit 1
}
