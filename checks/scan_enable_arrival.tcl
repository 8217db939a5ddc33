set report $::env(SCAN_ENABLE_REPORT)

suppress_msg 1212

# cells at the slow corner, SRAMs from their typical view
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $library/$memory.lib
}

# both levels, linked at the top
read_verilog $::env(SCAN_ENABLE_TILE_NETLIST)
read_verilog $::env(SCAN_ENABLE_TOP_NETLIST)
link_design rtu_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == rtu_tile" *] {get_full_name $cell}]]
if {[llength $tiles] == 0} {
  puts "FAIL no rtu_tile instance in the top"
  exit 1
}

# sign-off parasitics of the top and of each tile copy
read_spef $::env(SCAN_ENABLE_TOP_PARASITICS)/SS.spef
foreach tile $tiles {
  read_spef -path $tile $::env(SCAN_ENABLE_TILE_PARASITICS)/SS.spef
}

# The clocks come from the level's views constraints. Neither mode SDC can be used, because both hold scan_en
# constant, which stops its arrival at the port.
set sdc $::env(SCAN_ENABLE_SDC)
read_sdc $sdc
source checks/locked_period.tcl
set period [check_locked_period $::env(SCAN_ENABLE_LIMITS) func $sdc]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

# earliest and latest arrival at a pin, over every clock tag and both transitions
# report_arrival is read as text, because the pin's arrival properties crash this build of the timer.
proc pin_arrival {pin edges} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set early {}
  set late {}
  foreach {match edge rise_min rise_max fall_min fall_max} \
      [regexp -all -inline {\(\S+ (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$edge ni $edges} {
      continue
    }
    foreach value [list $rise_min $fall_min] {
      if {[string is double -strict $value]} {
        lappend early $value
      }
    }
    foreach value [list $rise_max $fall_max] {
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc level_of {name tiles} {
  foreach tile $tiles {
    if {[string match "$tile/*" $name]} {
      return tiles
    }
  }
  return top
}

# every scan enable pin, and the loads of scan_en
set expected [dict create]
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|ICG)} [get_property $cell ref_name]]} {
    dict set expected [get_full_name $pin] [get_full_name $cell]
  }
}
set others {}
set found [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[dict exists $expected $name]} {
    dict set found $name 1
  } else {
    lappend others $name
  }
}
set unreached {}
foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    lappend unreached $name
  }
}

# arrival at each level's pins, and the clock at the cells of the earliest and latest
set failures {}
set rows {}
foreach level {top tiles} {
  set count 0
  set earliest {}
  set latest {}
  dict for {name cell} $expected {
    if {[level_of $name $tiles] ne $level || ![dict exists $found $name]} {
      continue
    }
    set arrival [pin_arrival [get_pins $name] {^ v}]
    if {$arrival eq ""} {
      lappend failures "no arrival at $name"
      continue
    }
    incr count
    lassign $arrival early late
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name $cell]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name $cell]
    }
  }
  if {$count == 0} {
    lappend failures "no scan enable pin reached by scan_en at the $level level"
    continue
  }
  set clocks {}
  foreach {end index} [list $earliest 0 $latest 1] {
    set clock [pin_arrival [get_pins [lindex $end 2]/CLK] {^}]
    lappend clocks [expr {$clock eq "" ? "-" : [format %.1f [lindex $clock $index]]}]
  }
  lappend rows [list $level $count [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] {*}$clocks]
}
foreach name $unreached {
  lappend failures "scan enable pin not reached by scan_en: $name"
}

set status [expr {$failures eq "" ? "PASS" : "FAIL"}]
set channel [open $report w]
puts $channel [format "%s scan_en arrival at SS, sign-off parasitics, propagated clocks, no derates, %d tiles, core_clk at %.3f ps" \
  $status [llength $tiles] $period]
puts $channel "times in ps from the edge at the port, with the clock at the cells of the earliest and the latest pin"
puts $channel [format "%-6s %6s %9s %9s %9s %9s  %s" level pins earliest clock latest clock "earliest pin, latest pin"]
foreach row $rows {
  lassign $row level count early early_pin late late_pin clock_early clock_late
  puts $channel [format "%-6s %6d %9.1f %9s %9.1f %9s  %s, %s" $level $count $early $clock_early $late $clock_late \
    $early_pin $late_pin]
}
puts $channel "other loads of scan_en: [llength $others]"
foreach name $others {
  puts $channel "  $name"
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel

set levels [lmap row $rows {format {%s %d pins %.1f to %.1f ps} {*}[lrange $row 0 2] [lindex $row 4]}]
puts "$status scan_en arrival at SS: [join [concat $levels [list "[llength $unreached] pins unreached"]] {, }]"
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {$status eq "FAIL"} {
  exit 1
}
