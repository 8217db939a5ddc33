set started [clock seconds]
set prefix eco_cull
# Hold is kept 8 ps clear, as in the ECO stage of release 1.0, because flat timing across the levels reads
# hold about 6 ps worse than the top alone.
set hold_margin 8
set setup_margin 5
set hold_buffer BUFx2_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set corners {slow fast}
set modes $::env(ECO_MODES)
set folder [file dirname $::env(ECO_RESULT)]

# libraries, start database and the patch
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DATABASE)
source $::env(LAYOUT_TOOL_SETTINGS)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]

proc is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return 1
    }
  }
  return 0
}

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
    write_spef $::folder/eco_cull_$corner.spef
  }
  dict for {mode scenes} $::scenes {
    dict for {corner scene} $scenes {
      read_spef -corner $scene $::folder/eco_cull_$corner.spef
    }
  }
}

# the start layout as routed, timed on its extracted wires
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

# the start layout, for the record
set start_cells {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
}

# fillers out while cells are added
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# nets of the patch in the database
set touched {}
set nets {}
dict for {net kind} $eco_nets {
  lassign $kind type first second
  switch $type {
    new {
      set found [odb::dbNet_create $block $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "ECO: no cell $first in the start database"
      }
      set found [[$inst findITerm $second] getNet]
      if {$found eq "NULL"} {
        error "ECO: $first/$second has no net"
      }
    }
    reuse {
      set found [$block findNet $first]
      if {$found eq "NULL" || [driver_of $found] eq "NULL" || [[driver_of $found] getName] ne $second} {
        error "ECO: net $first is not driven by $second in the start database"
      }
    }
    port {
      # the clock port is taken by the new register alone, which joins a leaf of the tree instead
      if {$first ne "clk"} {
        error "ECO: a changed cone reads the port $first"
      }
      set found NULL
    }
    default {
      error "ECO: no rule for a net of kind $type"
    }
  }
  dict set nets $net $found
  if {$found ne "NULL"} {
    dict set touched [$found getName] 1
  }
}

# new cells and registers
set added {}
foreach {name master} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
}
set registers {}
foreach {name master} $eco_registers {
  if {![string match DFFHQNx1_* $master]} {
    error "ECO: no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_flop] $name]
  lappend added $inst
  lappend registers $inst
}

# changed registers lose their old cones, and the new cells are wired
set old_nets {}
foreach {name pin net} $eco_connections {
  set inst [$block findInst $name]
  set target [dict get $nets $net]
  if {$target eq "NULL"} {
    continue
  }
  set terminal [$inst findITerm $pin]
  set previous [$terminal getNet]
  if {$previous ne "NULL"} {
    lappend old_nets $previous
    dict set touched [$previous getName] 1
    $terminal disconnect
  }
  $terminal connect $target
}

# dead gates of the old cones
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set inst [driver_of $net]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    continue
  }
  set live 0
  set inputs {}
  foreach pin [$inst getITerms] {
    set pin_net [$pin getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$pin isOutputSignal] && [has_loads $pin_net]} {
      set live 1
    } elseif {[$pin isInputSignal]} {
      lappend inputs $pin_net
    }
  }
  if {$live} {
    continue
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    dict set touched [$input getName] 1
  }
  lappend queue {*}[lmap input $inputs {$input getName}]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# first places: the middle of each new cell's neighbours, a few rounds for cells that see only new cells
set places {}
foreach inst $added {
  dict set places [$inst getName] {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $places $name]} {
          set place [dict get $places $name]
          if {![llength $place]} {
            continue
          }
        } else {
          set place [center $neighbour]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {![llength $place]} {
    error "ECO: no place for [$inst getName]"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# legal sites for the new cells, every start cell locked where it stands
proc legalize {movable} {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
}
legalize $added

# Clock and scan enable nets are dont_touch, which holds for repair but not for this edit.
proc connect_kept {pin net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $kept
}

# the new register joins the nearest leaf of its clock tree and the nearest link of a chain of its domain
foreach register $registers {
  set place [center $register]
  set best {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk [$net getName]]} {
      set reach [distance $place [center [driver_of $net]]]
      if {![llength $best] || $reach < [lindex $best 0]} {
        set best [list $reach $net]
      }
    }
  }
  set leaf [lindex $best 1]
  connect_kept [$register findITerm CLK] $leaf
  dict set touched [$leaf getName] 1

  # a link from one flop's QN to the next flop's SI, on the same leaf's domain, with the least detour
  set best {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $register} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach pin [$output getITerms] {
      if {[[$pin getMTerm] getName] ne "SI"} {
        continue
      }
      set next [$pin getInst]
      set detour [expr {[distance [center $inst] $place] + [distance $place [center $next]] \
        - [distance [center $inst] [center $next]]}]
      if {![llength $best] || $detour < [lindex $best 0]} {
        set best [list $detour $inst $pin]
      }
    }
  }
  if {![llength $best]} {
    error "ECO: no scan chain link near [$register getName]"
  }
  lassign $best detour previous link
  set chain_net [[$previous findITerm QN] getNet]
  $link disconnect
  connect_kept $link [[$register findITerm QN] getNet]
  connect_kept [$register findITerm SI] $chain_net
  connect_kept [$register findITerm SE] [[$previous findITerm SE] getNet]
  dict set touched [$chain_net getName] 1
  dict set touched [[[$previous findITerm SE] getNet] getName] 1
  set scan_link [list [$previous getName] [[$link getInst] getName]]
  puts "ECO: [$register getName] clocked by [$leaf getName], scanned after [$previous getName]"
}

# wires of every touched net go, and the incremental route lays them again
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

# ends of the change: data pins of the changed and new registers, and the scan link
proc change_pins {} {
  set pins {}
  foreach {name pin net} $::eco_connections {
    set inst [$::block findInst $name]
    if {$inst ni $::added} {
      lappend pins [$inst findITerm $pin]
    }
  }
  foreach register $::registers {
    lappend pins [$register findITerm D] [$register findITerm SI]
  }
  lappend pins [[$::block findInst [lindex $::scan_link 1]] findITerm SI]
  return $pins
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc sta_pin {pin} {
  get_pins [string map {[ \\[ ] \\]} [pin_name $pin]]
}

# worst setup and hold slack at a pin over both modes and both corners
proc pin_slacks {pin} {
  set setup 1e9
  set hold 1e9
  foreach {mode sdc} $::modes {
    set_mode $mode
    set setup [expr {min($setup, [get_property [sta_pin $pin] slack_max])}]
    set hold [expr {min($hold, [get_property [sta_pin $pin] slack_min])}]
  }
  set_mode [lindex $::modes 0]
  list $setup $hold
}

# hold buffers in front of the pins of the change that miss the margin
# Each is placed at the pin and legalized with every other cell locked.
proc hold_round {} {
  set inserted {}
  set nets {}
  global_route -start_incremental
  foreach pin [change_pins] {
    lassign [pin_slacks $pin] setup hold
    if {$hold >= $::hold_margin} {
      continue
    }
    set needed [expr {int(ceil(($::hold_margin - $hold) / 12.0))}]
    puts "ECO: [pin_name $pin] hold [format %.1f $hold] ps, $needed buffers"
    lappend nets [[$pin getNet] getName]
    lassign [center [$pin getInst]] x y
    set micron [$::block getDbUnitsPerMicron]
    for {set count 0} {$count < $needed} {incr count} {
      set buffer [insert_buffer -buffer_cell $::hold_buffer -load_pins [sta_pin $pin] \
        -buffer_name ${::prefix}_hold -net_name ${::prefix}_hold_net \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
      set inst [$::block findInst [get_full_name $buffer]]
      lappend inserted $inst
      foreach buffer_pin [$inst getITerms] {
        if {[$buffer_pin getNet] ne "NULL" && ![[$buffer_pin getNet] isSpecial]} {
          lappend nets [[$buffer_pin getNet] getName]
        }
      }
    }
  }
  if {[llength $inserted]} {
    lappend ::added {*}$inserted
    legalize $::added
  }
  reroute $nets
  return $inserted
}

estimate_parasitics -global_routing
set hold_buffers [hold_round]

# detailed route, then the change timed on extracted wires; a second round of buffers if it needs one
set routes 0
while 1 {
  detailed_route -output_drc $folder/eco_cull_drc.rpt -verbose 1
  incr routes
  extract_corners
  set missed 0
  foreach pin [change_pins] {
    lassign [pin_slacks $pin] setup hold
    if {$hold < $hold_margin || $setup < $setup_margin} {
      incr missed
    }
  }
  if {!$missed || $routes == 3} {
    break
  }
  lappend hold_buffers {*}[hold_round]
}

# fillers back where the new cells left room, then new ones in the gaps
set taken {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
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
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
if {![design_is_routed -verbose]} {
  error "ECO: nets are left unrouted"
}
set after [slacks]
set limits_after [limit_violations]
write_db $::env(ECO_RESULT)

# record of the change
set moved 0
set resized 0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $start 0]} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $start 2 4]} {
    incr moved
  }
}
set record [open $::env(ECO_RECORD) w]
puts $record "ECO $prefix on [$block getName], hold margin $hold_margin ps, setup margin $setup_margin ps\n"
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
puts $record "\npins of the change, worst over both modes and corners"
foreach pin [change_pins] {
  lassign [pin_slacks $pin] setup hold
  puts $record [format "  %-60s setup %8.1f ps  hold %8.1f ps" [pin_name $pin] $setup $hold]
}
puts $record ""
puts $record [format "%-24s %d" "cells added" [llength $added]]
puts $record [format "%-24s %d" "hold buffers" [llength $hold_buffers]]
puts $record [format "%-24s %d" "cells removed" [llength $removed]]
puts $record [format "%-24s %d" "start cells resized" $resized]
puts $record [format "%-24s %d" "start cells moved" $moved]
puts $record [format "%-24s %d before, %d after" "limit violations" $limits_before $limits_after]
puts $record [format "%-24s %d" "detailed routes" $routes]
puts $record [format "%-24s %d" "router violations" $violations]
puts $record [format "%-24s %d" "antenna violations" $antennas]
puts $record [format "%-24s %s" "scan link" [join $scan_link " -> new register -> "]]
puts $record [format "%-24s %d s" "run time" [expr {[clock seconds] - $started}]]
puts $record "\nremoved: [lsort $removed]"
puts $record "added: [lsort [lmap inst $added {$inst getName}]]"
close $record

if {$missed} {
  puts "ECO: $missed pins of the change miss their margins after $routes routes"
  exit 1
}
if {$violations || $antennas || $moved || $resized || $limits_after > $limits_before} {
  puts "ECO: $violations router violations, $antennas antenna violations, $moved start cells moved, $resized resized, limit violations $limits_before before and $limits_after after"
  exit 1
}
