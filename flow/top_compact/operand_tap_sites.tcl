# Operand bus taps at the channels' mouths west of the centre channel, fixed after global placement and the
# spare clusters. Taps fill the rows nearest the channel's middle westward from where the rows end at the mouth,
# one pitch apart, OPERAND_TAP_COLUMNS to a row.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows_of_tiles $::env(TILE_ROWS)
set per_row $::env(OPERAND_TAP_COLUMNS)
set core [$block getCoreArea]
set centre_west [[[$block findInst u_tile_0] getBBox] xMax]

# channel bands of column A, north to south
set edges [list [$core yMax]]
for {set index 0} {$index < $rows_of_tiles} {incr index} {
  set box [[$block findInst u_tile_$index] getBBox]
  lappend edges [$box yMax] [$box yMin]
}
lappend edges [$core yMin]

# taps by channel in the order of their bits, and their pitch
set cells [dict create]
set pitch 0
foreach inst [$block getInsts] {
  if {[regexp {^operand_tap_c(\d+)_} [$inst getName] -> channel]} {
    set slot [[odb::dbIntProperty_find $inst operand_slot] getValue]
    dict lappend cells $channel [list $slot $inst]
    set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {(($pitch + $site - 1) / $site) * $site}]

# fixed cells in the way: taps of the rows, spare clusters, scripted registers
set ::fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear {x y width height} {
  foreach other $::fixed {
    lassign $other left lower right upper
    if {$left < $x + $width && $right > $x && $lower < $y + $height && $upper > $y} {
      return 0
    }
  }
  return 1
}

dict for {channel members} $cells {
  set top [lindex $edges [expr {2 * $channel}]]
  set bottom [lindex $edges [expr {2 * $channel + 1}]]
  set centre [expr {($top + $bottom) / 2}]
  set rows {}
  set east 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMax] <= $centre_west} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}] $row]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set moved 0
  set place 0
  foreach member [lsort -integer -index 0 $members] {
    lassign $member slot inst
    set row_index [expr {$place / $per_row}]
    if {$row_index >= [llength $rows]} {
      error "no row for slot $slot in channel $channel"
    }
    set row [lindex $rows $row_index 1]
    set box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {$east - ($place % $per_row + 1) * $pitch}]
    incr place

    # a fixed cell on the slot moves the cell west to the next free place in its row
    while {![clear $x [$box yMin] $width [expr {[$box yMax] - [$box yMin]}]]} {
      set x [expr {$x - $site}]
      incr moved
      if {$x < [$box xMin]} {
        error "no room in its row for [$inst getName]"
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend ::fixed [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
  }
  puts "operand taps at channel $channel: [llength $members] in [expr {($place + $per_row - 1) / $per_row}] rows west\
    of x [expr {double($east) / $dbu}] um, $moved site steps past fixed cells"
}
