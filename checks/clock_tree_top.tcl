set report $::env(CLOCK_TREE_REPORT)

suppress_message STA 1212

# kit, SRAMs and the tile's slow view
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}
read_lef $::env(CLOCK_TREE_TILE_LEF)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $::env(CLOCK_TREE_TILE_LIB)

# routed top with sign-off's parasitics and the level's functional constraints, derates included
read_def $::env(CLOCK_TREE_DEF)
read_spef $::env(CLOCK_TREE_SPEF)
set ::clock_tree_built 1
set sdc $::env(CLOCK_TREE_SDC)
read_sdc $sdc
source checks/locked_period.tcl
set period [check_locked_period $::env(CLOCK_TREE_LIMITS) func $sdc]
set_propagated_clock [all_clocks]

# late arrival of the core clock's rising edge at a pin
proc rise_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text match early late] || ![string is double -strict $late]} {
    return {}
  }
  return $late
}

# routed length of a net, summed over the segments of its wire
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [expr {double($total) / $::dbu}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_center [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# the tree from the port, level by level
set level 0
set nets [list [list [$port getNet] port]]
set buffers {}
set sinks {}
set tree_wire 0.0
set root {}
set parent [dict create]
set stage [dict create port [list port [wire_length [$port getNet]] 0 $port_center]]
while {[llength $nets]} {
  incr level
  set next {}
  foreach item $nets {
    lassign $item net driver
    set length [wire_length $net]
    set tree_wire [expr {$tree_wire + $length}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set name [$instance getName]
        lappend buffers [list $level $master $name [$instance getLocation]]
        if {$root eq ""} {
          set root [list $master $name [$instance getLocation]]
        }
        dict set parent $name $driver
        foreach output [$instance getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            set loads [llength [[$output getNet] getITerms]]
            dict set stage $name [list $master [wire_length [$output getNet]] [expr {$loads - 1}] [$instance getLocation]]
            lappend next [list [$output getNet] $name]
          }
        }
      } else {
        set kind [expr {$master eq "rtu_tile" ? "tile" : ([string match fake* $master] ? "sram" : "flop")}]
        lappend sinks [list $kind [$instance getName]/[[$iterm getMTerm] getName] [expr {$level - 1}] $driver]
      }
    }
  }
  set nets $next
}
if {$root eq "" || ![llength $sinks]} {
  puts "FAIL clock tree: no buffer or no sink on clk"
  exit 1
}

set channel [open $report w]
lassign $port_center port_x port_y
lassign [lindex $root 2] root_x root_y
puts $channel [format "port clk at (%.3f, %.3f) um, root %s %s at (%.3f, %.3f) um, %.1f um apart, port net %.1f um" \
  [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}] [lindex $root 0] [lindex $root 1] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
  [expr {double(abs($root_x - $port_x) + abs($root_y - $port_y)) / $dbu}] [wire_length [$port getNet]]]
puts $channel [format "tree: %d buffers in %d levels, %.1f um of routed wire, core_clk at %.3f ps" [llength $buffers] \
  [expr {$level - 1}] $tree_wire $period]

# buffers by level and cell, with the arrival at their inputs
puts $channel "level  buffers  cells  wire driven (um)  mean arrival at input (ps)"
for {set index 1} {$index < $level} {incr index} {
  set masters [dict create]
  set arrivals {}
  set driven 0.0
  foreach buffer $buffers {
    lassign $buffer buffer_level master name
    if {$buffer_level != $index} {
      continue
    }
    dict incr masters $master
    set driven [expr {$driven + [lindex [dict get $stage $name] 1]}]
    set arrival [rise_arrival [get_pins $name/A]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set cells [join [lmap {master count} $masters {format "%d %s" $count [regsub {_ASAP7_75t_\w+} $master {}]}] ", "]
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
  puts $channel [format "%5d  %7d  %s  %.1f  %.1f" $index [tcl::mathop::+ {*}[dict values $masters]] $cells $driven $mean]
}

# sinks by kind: buffers on the way, arrival
puts $channel "sinks  count  buffers min/mean/max  arrival min/mean/max (ps)  mean slew (ps)"
foreach kind {flop tile sram} {
  set depths {}
  set arrivals {}
  set slews {}
  foreach sink $sinks {
    lassign $sink sink_kind name depth
    if {$sink_kind ne $kind} {
      continue
    }
    lappend depths $depth
    lappend slews [get_property [get_pins $name] slew_max]
    set arrival [rise_arrival [get_pins $name]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $depths]} {
    continue
  }
  set count [llength $depths]
  set arrival_text "-"
  if {[llength $arrivals]} {
    set arrival_text [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $channel [format "%-5s  %5d  %d/%.2f/%d  %s  %.1f" $kind $count [tcl::mathfunc::min {*}$depths] \
    [expr {double([tcl::mathop::+ {*}$depths]) / $count}] [tcl::mathfunc::max {*}$depths] $arrival_text \
    [expr {[tcl::mathop::+ {*}$slews] / $count}]]
}

# the way to the latest tile pin and to the latest flop
# Each row is a buffer with the arrival at its input, its location and the net that it drives.
foreach kind {tile flop} {
  set latest {}
  foreach sink $sinks {
    lassign $sink sink_kind name depth driver
    if {$sink_kind ne $kind} {
      continue
    }
    set arrival [rise_arrival [get_pins $name]]
    if {$arrival ne "" && ($latest eq "" || $arrival > [lindex $latest 0])} {
      set latest [list $arrival $name $driver]
    }
  }
  if {$latest eq ""} {
    continue
  }
  lassign $latest arrival name driver
  puts $channel [format "latest %s sink %s at %.1f ps, from the port:" $kind $name $arrival]
  set chain {}
  while {$driver ne "port"} {
    set chain [linsert $chain 0 $driver]
    set driver [dict get $parent $driver]
  }
  puts $channel "  buffer  cell  at input (ps)  x, y (um)  net wire (um)  loads"
  lassign [dict get $stage port] - length
  puts $channel [format "  port clk  -  0.0  %.1f, %.1f  %.1f  1" [expr {double($port_x) / $dbu}] \
    [expr {double($port_y) / $dbu}] $length]
  foreach buffer $chain {
    lassign [dict get $stage $buffer] master length loads location
    puts $channel [format "  %s  %s  %.1f  %.1f, %.1f  %.1f  %d" $buffer [regsub {_ASAP7_75t_\w+} $master {}] \
      [rise_arrival [get_pins $buffer/A]] [expr {double([lindex $location 0]) / $dbu}] \
      [expr {double([lindex $location 1]) / $dbu}] $length $loads]
  }
}
close $channel
puts "PASS clock tree of the top written to $report"
