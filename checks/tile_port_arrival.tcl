set mode func
set corner $::env(ARRIVAL_CORNER)
set process [dict get {slow SS fast FF} $corner]
set report $::env(ARRIVAL_REPORT)

suppress_msg 1212

# cells and SRAMs of the corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
  }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $library/$memory.lib
}

# both routed levels with their parasitics
read_verilog $::env(ARRIVAL_TILE_NETLIST)
read_verilog $::env(ARRIVAL_TOP_NETLIST)
link_design rtu_top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == rtu_tile" *] {get_full_name $cell}]]
read_spef $::env(ARRIVAL_TOP_PARASITICS)/$process.spef
foreach tile $tiles {
  read_spef -path $tile $::env(ARRIVAL_TILE_PARASITICS)/$process.spef
}

set sdc $::env(ARRIVAL_SDC)
read_sdc $sdc
source checks/locked_period.tcl
set period [check_locked_period $::env(ARRIVAL_LIMITS) $mode $sdc]
set_propagated_clock [all_clocks]

# mean clock arrival at the tiles' registers, the reference of the tile's budgets
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $tiles [lindex [split [get_full_name $pin] /] 0]] < 0} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  puts "FAIL no register clock pin found in the tiles"
  exit 1
}
set mean [expr {$sum / $count}]

# first cells inside the tiles behind each input port
proc first_cells {tiles pattern} {
  set loads {}
  foreach tile $tiles {
    foreach port [get_pins -quiet $tile/$pattern] {
      set name [get_full_name $port]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
        if {[get_full_name $load] ne $name && [string match $tile/* [get_full_name $load]]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc extremes {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late ne "-INF" && ($latest eq "" || $late > [lindex $latest 0])} {
        set latest [list $late [get_full_name $pin]]
      }
      if {$early ne "INF" && ($earliest eq "" || $early < [lindex $earliest 0])} {
        set earliest [list $early [get_full_name $pin]]
      }
    }
  }
  return [list $latest $earliest]
}

set channel [open $report w]
puts $channel [format "%s %s %s at %.3f ps: tiles' registers clocked at %.1f ps on average (%d pins)" \
  $::env(ARRIVAL_DESIGN) $mode $corner $period $mean $count]
set failed 0
foreach pattern {op_* rst_sync} {
  set pins [first_cells $tiles $pattern]
  lassign [extremes $pins] latest earliest
  if {![llength $pins] || $latest eq "" || $earliest eq ""} {
    puts $channel "FAIL $pattern: no arrival at the first cells inside the tiles"
    set failed 1
    continue
  }
  puts $channel [format "%-9s %5d first cells: latest %6.1f ps after the mean (%s), earliest %6.1f ps (%s)" $pattern \
    [llength $pins] [expr {[lindex $latest 0] - $mean}] [lindex $latest 1] [expr {[lindex $earliest 0] - $mean}] \
    [lindex $earliest 1]]
}

# earliest operand arrival at each pin of each tile, measured at the pin's first cells
# With ARRIVAL_EARLIEST set (ps), a pin whose operand arrives earlier than that after the mean fails at the fast
# corner, where hold binds.
if {[info exists ::env(ARRIVAL_EACH)]} {
  set each [open $::env(ARRIVAL_EACH) w]
  set floor [expr {[info exists ::env(ARRIVAL_EARLIEST)] && $corner eq "fast" ? $::env(ARRIVAL_EARLIEST) : ""}]
  foreach tile $tiles {
    set lowest ""
    set below 0
    set count 0
    foreach port [get_pins -quiet $tile/op_*] {
      set name [get_full_name $port]
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
        if {[get_full_name $load] ne $name && [string match $tile/* [get_full_name $load]]} {
          lappend loads $load
        }
      }
      set earliest [lindex [extremes $loads] 1]
      if {$earliest eq ""} {
        puts $channel "FAIL $name: no arrival at its first cells"
        set failed 1
        continue
      }
      set early [expr {[lindex $earliest 0] - $mean}]
      puts $each [format "%s %.1f" $name $early]
      incr count
      if {$lowest eq "" || $early < [lindex $lowest 0]} {
        set lowest [list $early $name]
      }
      if {$floor ne "" && $early < $floor} {
        incr below
      }
    }
    if {$lowest eq ""} {
      puts $channel "FAIL $tile: no operand pin with an arrival"
      set failed 1
      continue
    }
    set verdict ""
    if {$floor ne ""} {
      set verdict [format ", %d below %.1f ps" $below $floor]
      if {$below} {
        set verdict "$verdict FAIL"
        set failed 1
      }
    }
    puts $channel [format "%-9s %5d op_* pins: earliest %6.1f ps after the mean (%s)%s" $tile $count {*}$lowest $verdict]
  }
  close $each
}

# results: the tiles' output buffers, and what the paths beyond the pins leave
set buffers {}
foreach tile $tiles {
  foreach pin [get_pins -quiet $tile/output*/Y] {
    lappend buffers $pin
  }
}
lassign [extremes $buffers] latest earliest
if {![llength $buffers] || $latest eq ""} {
  puts $channel "FAIL res_*: no output buffer found in the tiles"
  set failed 1
} else {
  set through [get_pins [lmap tile $tiles {list $tile/res_*}]]
  set setup [get_property [lindex [find_timing_paths -path_delay max -through $through] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -through $through] 0] slack]
  puts $channel [format "%-9s %5d output buffers: latest %6.1f ps after the mean (%s), earliest %6.1f ps; through the pins setup slack %.1f ps, hold slack %.1f ps" \
    res_* [llength $buffers] [expr {[lindex $latest 0] - $mean}] [lindex $latest 1] [expr {[lindex $earliest 0] - $mean}] \
    $setup $hold]
}
close $channel
puts [read [open $report]]
exit $failed
