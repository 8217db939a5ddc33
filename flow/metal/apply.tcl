set started [clock seconds]
# The change keeps the base's margins: hold 8 ps clear and setup 5 ps, as in the ECO stage of release 1.0.
set hold_margin 8
set setup_margin 5
set corners {slow fast}
set modes $::env(ECO_MODES)
set folder [file dirname $::env(ECO_RESULT)]

# libraries, base database and the patch
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DATABASE)
source $::env(LAYOUT_TOOL_SETTINGS)
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# a scene for each mode and corner
# The first mode takes over the scenes that the libraries made for the corners.
set scenes {}
foreach {mode sdc} $modes {
  set_mode $mode
  set first [expr {![dict size $scenes]}]
  foreach corner $corners {
    if {$first} {
      dict set scenes $mode $corner $corner
    } else {
      dict set scenes $mode $corner ${corner}_$mode
      define_scene ${corner}_$mode -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
}

proc slacks {} {
  set found {}
  dict for {mode scenes} $::scenes {
    dict for {corner scene} $scenes {
      dict set found $mode $corner [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
  return $found
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc extract_corners {} {
  foreach corner $::corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::folder/metal_$corner.spef
  }
  dict for {mode scenes} $::scenes {
    dict for {corner scene} $scenes {
      read_spef -corner $scene $::folder/metal_$corner.spef
    }
  }
}

# the base as routed, timed on its extracted wires
# The SDCs are read after the parasitics because their port budgets count from the clock arrivals.
extract_corners
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
set before [slacks]
set limits_before [limit_violations]

# every cell of the base, fill included, for the record
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the patch: pins move to new nets or to nets of the base
# A spare keeps its place; only its pins change nets. Every net that gains or loses a pin is rerouted.
global_route -start_incremental
set touched {}
set used {}
foreach {name pin net_name} $metal_connections {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $name in the base"
  }
  set terminal [$inst findITerm $pin]
  if {$terminal eq "NULL"} {
    error "metal ECO: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} {
      error "metal ECO: no net $net_name in the base"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  # a spare and its tie nets are dont_touch; the flag is lifted for the edit and set again after it
  set previous [$terminal getNet]
  set guarded [list $inst $net]
  if {$previous ne "NULL"} {
    lappend guarded $previous
  }
  set kept [lmap object $guarded {$object isDoNotTouch}]
  foreach object $guarded {
    $object setDoNotTouch 0
  }
  if {$previous ne "NULL"} {
    dict set touched [$previous getName] 1
    $terminal disconnect
  }
  $terminal connect $net
  foreach object $guarded flag $kept {
    $object setDoNotTouch $flag
  }
  dict set touched $net_name 1
  if {[string match spare_* $name]} {
    dict set used $name 1
  }
}

# the taps' nets and the spares' tie nets lose or gain pins, so their wires are laid again
proc reroute {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
reroute [dict keys $touched]
detailed_route -output_drc $folder/metal_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
if {![design_is_routed -verbose]} {
  error "metal ECO: nets are left unrouted"
}

# the change timed on extracted wires
extract_corners
set after [slacks]
set limits_after [limit_violations]
set endpoints {}
foreach {name pin net_name} $metal_connections {
  if {![string match spare_* $name]} {
    lappend endpoints [$block findInst $name] $pin
  }
}
if {[info exists metal_freeze_flop]} {
  lappend endpoints [$block findInst $metal_freeze_flop] D
}
set worst_setup 1e9
set worst_hold 1e9
foreach {inst pin} $endpoints {
  set sta_pin [get_pins "[$inst getName]/$pin"]
  foreach mode [dict keys $scenes] {
    set_mode $mode
    set worst_setup [expr {min($worst_setup, [get_property $sta_pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $sta_pin slack_min])}]
  }
}
set_mode [lindex $modes 0]
write_db $::env(ECO_RESULT)

# what changed in the cells: nothing may
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - $added)}]

set record [open $::env(ECO_RECORD) w]
puts $record "metal-only ECO on [$block getName], hold margin $hold_margin ps, setup margin $setup_margin ps\n"
puts $record [format "%-6s %-6s %14s %14s %14s %14s" mode corner "setup before" "setup after" "hold before" "hold after"]
dict for {mode corner_slacks} $before {
  dict for {corner values} $corner_slacks {
    lassign $values setup hold
    lassign [dict get $after $mode $corner] setup_after hold_after
    puts $record [format "%-6s %-6s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $mode $corner $setup $setup_after \
      $hold $hold_after]
  }
}
puts $record ""
puts $record [format "%-28s %.1f ps setup, %.1f ps hold" "pins of the change, worst" $worst_setup $worst_hold]
puts $record [format "%-28s %d" "pins of the change" [expr {[llength $endpoints] / 2}]]
puts $record [format "%-28s %d" "spares used" [dict size $used]]
puts $record [format "%-28s %d" "nets rerouted" [dict size $touched]]
puts $record [format "%-28s %d" "cells added" $added]
puts $record [format "%-28s %d" "cells removed" $removed]
puts $record [format "%-28s %d" "cells moved" $moved]
puts $record [format "%-28s %d" "cells resized" $resized]
puts $record [format "%-28s %d before, %d after" "slew, load, fanout misses" $limits_before $limits_after]
puts $record [format "%-28s %d" "router violations" $violations]
puts $record [format "%-28s %d" "antenna violations" $antennas]
puts $record [format "%-28s %d s" "run time" [expr {[clock seconds] - $started}]]
if {[info exists metal_freeze_flop]} {
  puts $record "\nfreeze register: $metal_freeze_flop"
} else {
  puts $record ""
}
puts $record "spares used: [lsort [dict keys $used]]"
close $record

if {$added || $removed || $moved || $resized || $violations || $antennas} {
  puts "metal ECO: $added cells added, $removed removed, $moved moved, $resized resized, $violations router violations, $antennas antenna violations"
  exit 1
}
if {$limits_after > $limits_before} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "metal ECO: $limits_after slew, load and fanout misses after the change, $limits_before before"
  exit 1
}
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  puts "metal ECO: pins of the change miss their margins (setup $worst_setup ps, hold $worst_hold ps)"
  exit 1
}
