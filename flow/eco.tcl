# Setup is aimed 5 ps past zero, because the wires of new cells are only estimated when repair chooses them.
set setup_margin 5
# Flat timing across the levels reads hold about 6 ps worse than either level alone, so 8 ps are kept unless the
# level's settings give ECO_HOLD_MARGIN.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]

set source_database $::env(ECO_DATABASE)
set result_database $::env(ECO_RESULT)
set folder [file dirname $result_database]
set modes $::env(ECO_MODES)
set corners {slow fast}
set started [clock seconds]

# libraries of both corners
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $source_database

# options of the layout tool's own, kept with the tool's other files
source $::env(LAYOUT_TOOL_SETTINGS)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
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

# parasitics, one file a corner
# Both corners extract with model 0, because the platform's rules hold a single model.
proc extract_corners {} {
  foreach corner $::corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::folder/eco_$corner.spef
  }
  dict for {mode scenes} $::scenes {
    dict for {corner scene} $scenes {
      read_spef -corner $scene $::folder/eco_$corner.spef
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

proc is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# {inserted resized moved removed}: the cells that differ from the layout as routed
proc changes {} {
  set found {{} {} {} 0}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
      continue
    } elseif {![dict exists $::placements $name]} {
      lset found 0 end+1 $inst
    } elseif {[lindex [dict get $::placements $name] 0] ne [[$inst getMaster] getName]} {
      lset found 1 end+1 $inst
    } elseif {[lrange [dict get $::placements $name] 2 4] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lset found 2 end+1 $inst
    }
  }
  dict for {name placement} $::placements {
    if {[$::block findInst $name] eq "NULL"} {
      lset found 3 [expr {[lindex $found 3] + 1}]
    }
  }
  return $found
}

proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set found [$net getName] [lsort [lmap pin [$net getITerms] {
        string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
      }]]
    }
  }
  return $found
}

extract_corners

# The SDCs are read after the parasitics because their port budgets count from the clock arrivals, which
# sign-off also takes from the extracted wires.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
set before [slacks]
set limits_before [limit_violations]

# the layout as routed
detailed_route -check_only
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
set placements {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set placements [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
}
set routed_pins [net_pins]
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed_nets [$net getName] 1
  }
}

# fillers out for the repair
# Repair counts fillers as used rows and then finds no room for a hold buffer.
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# repair in every scene
set repair_started [clock seconds]
global_route -start_incremental
# Repair of slew and load runs only where a limit is broken, because it also buffers nets into and over blocks
# that meet every limit.
if {$limits_before} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options
set repair_seconds [expr {[clock seconds] - $repair_started}]

lassign [changes] inserted resized moved removed
set changed [expr {[llength $inserted] + [llength $resized] + [llength $moved] + $removed > 0}]
set rerouted 0
set route_seconds 0

if {!$changed} {
  # The routed database is passed on as it was read, because repair that was tried and taken back can still
  # have dropped wires.
  global_route -end_incremental
  file copy -force $source_database $result_database
  set after $before
  set limits_after $limits_before
} else {
  # legalize the changed cells
  # Every other cell is locked where it stands. Repair itself shifts a few neighbours to make room, and these
  # may move on too.
  set free {}
  foreach inst [concat $inserted $resized $moved] {
    dict set free [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placements $name]} {
      $inst setPlacementStatus [lindex [dict get $placements $name] 1]
    }
  }
  check_placement
  lassign [changes] inserted resized moved removed
  set changed_cells [concat $inserted $resized $moved]

  # wires of the touched nets
  set touched {}
  foreach inst $changed_cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && ([dict exists $routed_nets [$net getName]] || [dict exists $touched [$net getName]])} {
      incr rerouted
    }
  }
  set route_started [clock seconds]
  detailed_route -output_drc $folder/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
  set route_seconds [expr {[clock seconds] - $route_started}]
  if {![design_is_routed -verbose]} {
    error "ECO: nets are left unrouted"
  }

  # fillers back, then new ones around the change
  set taken {}
  foreach inst $changed_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set database [ord::get_db]
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$database findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_corners
  set after [slacks]
  set limits_after [limit_violations]
  write_db $result_database
}

# record of the change
set record [open $::env(ECO_RECORD) w]
puts $record "ECO of [$block getName], setup margin $setup_margin ps, hold margin $hold_margin ps"
if {!$changed} {
  puts $record "no change\n"
} else {
  puts $record "changed\n"
}
puts $record [format "%-6s %-6s %14s %14s %14s %14s" mode corner "setup before" "setup after" \
  "hold before" "hold after"]
dict for {mode corner_slacks} $before {
  dict for {corner values} $corner_slacks {
    lassign $values setup hold
    lassign [dict get $after $mode $corner] setup_after hold_after
    puts $record [format "%-6s %-6s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $mode $corner $setup $setup_after \
      $hold $hold_after]
  }
}
puts $record ""
puts $record [format "%-24s %d" "cells inserted" [llength $inserted]]
puts $record [format "%-24s %d" "cells resized" [llength $resized]]
puts $record [format "%-24s %d" "cells moved" [llength $moved]]
puts $record [format "%-24s %d" "cells removed" $removed]
puts $record [format "%-24s %d" "nets rerouted" $rerouted]
puts $record [format "%-24s %d before, %d after" "limit violations" $limits_before $limits_after]
puts $record [format "%-24s %d" "router violations" $violations]
puts $record [format "%-24s %d" "antenna violations" $antennas]
puts $record [format "%-24s %d s (repair %d s, reroute %d s)" "run time" \
  [expr {[clock seconds] - $started}] $repair_seconds $route_seconds]
close $record

if {$violations || $antennas} {
  puts "ECO: the router left $violations violations and $antennas antenna violations"
  exit 1
}
