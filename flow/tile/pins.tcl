set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set bands 32
set band_height [expr {[$core dy] / $dbu / $bands}]
set core_bottom [expr {[$core yMin] / $dbu}]
set west [expr {[$die xMin] / $dbu}]
set east [expr {[$die xMax] / $dbu}]

# bit i of every word in band i, from the south
proc word_and_bit {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> word bit]} {
    return [list $word $bit]
  }
  return [list $name 0]
}

# sort ports into bands
# Clock, reset, start and scan go to the two middle bands of the west edge, after the operand words there.
set west_bands [dict create]
set east_bands [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  lassign [word_and_bit $name] word bit
  if {[string match res_* $word]} {
    dict lappend east_bands $bit [list $word $bit $name]
  } elseif {[string match op_* $word] && $word ne "op_start"} {
    dict lappend west_bands $bit [list $word $bit $name]
  } else {
    dict lappend west_bands [expr {$bands / 2 - 1 + $bit}] [list ~$word $bit $name]
  }
}

# place pins
# A band spreads its pins evenly in word order. The west edge alternates M4 and M6, as 23 pins share 1.6 um.
foreach {x pin_bands layers} [list $west $west_bands {M4 M6} $east $east_bands {M4}] {
  dict for {band pins} $pin_bands {
    set pins [lsort -index 0 $pins]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
      set y [expr {$core_bottom + ($band + ($index + 0.5) / $count) * $band_height}]
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      place_pin -pin_name [lindex $pin 2] -layer $layer -location [list $x $y] -force_to_die_boundary
      incr index
    }
  }
}
