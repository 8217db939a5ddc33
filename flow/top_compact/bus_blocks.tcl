# Bus registers and the operand bits' inverters in blocks in the feeder, beside the channel that each crosses,
# fixed before global placement. Each block fills the rows nearest its channel westward from where the rows
# beside column A end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_width [expr {round($::env(BUS_BLOCK_WIDTH) * $dbu)}]

# cells already placed in a row, taps among them
proc occupied {row_box} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

set column_a_x [[[$block findInst u_tile_0] getBBox] xMin]
set reach [expr {20 * $dbu}]
foreach group [lsort -integer [dict keys $::bus_groups]] {
  set centre [lindex $::bus_centres $group]
  set east 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $centre) < $reach && [$box xMax] <= $column_a_x} {
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set west [expr {$east - $block_width}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}]
    if {[$box xMin] <= $west && [$box xMax] >= $east && $distance < $reach} {
      lappend rows [list $distance $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set spans [dict create]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    dict set spans $index [occupied [[lindex $rows $index 1] getBBox]]
  }
  set cursor [dict create]
  set row_index 0
  foreach item [lsort -integer -decreasing -index 0 [dict get $::bus_groups $group]] {
    set inst [lindex $item 1]
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$row_index >= [llength $rows]} {
        error "no room for the bus registers of channel $group"
      }
      set row [lindex $rows $row_index 1]
      set box [$row getBBox]
      set site [$row getSpacing]
      if {![dict exists $cursor $row_index]} {
        dict set cursor $row_index $east
      }
      set x [expr {[$box xMin] + (([dict get $cursor $row_index] - $width - [$box xMin]) / $site) * $site}]
      set clear [expr {$x >= $west}]
      foreach span [dict get $spans $row_index] {
        lassign $span left right
        if {$left < $x + $width && $right > $x} {
          set clear 0
          dict set cursor $row_index [expr {min([dict get $cursor $row_index], $left)}]
        }
      }
      if {$clear} {
        break
      }
      if {[dict get $cursor $row_index] - $width < $west} {
        incr row_index
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict set cursor $row_index $x
  }
  puts "bus registers and inverters at channel $group (y [expr {double($centre) / $dbu}] um): [llength [dict get $::bus_groups $group]]"
}
