# Whole-design repair on the ECO's result, run only to show that it finds nothing to do; the result is not
# written. It uses the margins and options of the ECO stage of release 1.0.
set setup_margin 5
set hold_margin 8
set corners {slow fast}
set modes $::env(ECO_MODES)
set folder [file dirname $::env(ECO_RECORD)]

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
set block [ord::get_db_block]

# a scene for each mode and corner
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

# parasitics, then the constraints, whose port budgets count from the clock arrivals
foreach corner $corners {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/repair_check_$corner.spef
}
dict for {mode mode_scenes} $scenes {
  dict for {corner scene} $mode_scenes {
    read_spef -corner $scene $folder/repair_check_$corner.spef
  }
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# the cells as they stand
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]

set worst {}
dict for {mode mode_scenes} $scenes {
  dict for {corner scene} $mode_scenes {
    lappend worst [format "%s %s setup %.1f ps hold %.1f ps" $mode $corner [worst_slack -max -scene $scene] \
      [worst_slack -min -scene $scene]]
  }
}

remove_fillers
if {$limits} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options

set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $cells $name]} {
    lappend changes "$name added"
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changes "$name resized"
  } elseif {[lrange [dict get $cells $name] 1 2] ne [$inst getLocation]} {
    lappend changes "$name moved"
  }
}
dict for {name cell} $cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend changes "$name removed"
  }
}

set record [open $::env(ECO_RECORD) w]
puts $record "whole-design repair on [file tail $::env(ECO_DATABASE)], setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $record [join $worst \n]
puts $record "limit violations $limits"
puts $record "changes [llength $changes]"
foreach change $changes {
  puts $record "  $change"
}
close $record
if {$limits || [llength $changes]} {
  puts "REPAIR CHECK FAIL: $limits limit violations, [llength $changes] changes"
  exit 1
}
puts "REPAIR CHECK PASS"
