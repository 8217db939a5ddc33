# Operand and result bus registers beside the channels that carry the buses across column A, fixed before global
# placement.
# Left to the placer, the registers gathered at mid-height, and the operand bus, the result bus and the tmax
# update all crossed column A in the middle channel (run compact-2: 8,048 tracks of overflow there). Each bit's
# wire now crosses in the channel beside its register, to the bit's first tap (operand_taps.tcl): bits with two
# taps in the channels below the first row and above the last one, by the height of their pins, bits with three
# in the middle one, which the tmax update also crosses. The result bus of column A takes the two outer channels.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [$db findMaster rtu_tile]
set tile_height [$tile_master getHeight]
set block_width [expr {round($::env(BUS_BLOCK_WIDTH) * $dbu)}]
set rows_of_tiles $::env(TILE_ROWS)
set core [$block getCoreArea]

# shared operand pins by height on the tile, and the taps of each
# A bit has two taps, at the channels below the first and above the last row, or three, at the two outer channels
# and the middle one, interleaved by pin height in the given share (operand_taps.tcl).
set bits {}
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  if {![string match op_* $name] || [string match op_start* $name] || [$mterm getIoType] ne "INPUT"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lappend bits [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
}
set bits [lsort -integer -index 0 $bits]
set share $::env(OPERAND_THREE_TAP_SHARE)
set ::operand_taps [dict create]
set ::operand_pin_y [dict create]
set ::operand_roots [dict create]
set pin_y [dict create]
for {set rank 0} {$rank < [llength $bits]} {incr rank} {
  lassign [lindex $bits $rank] y pin
  dict set pin_y $pin $y
  dict set ::operand_pin_y $pin $y
  dict set ::operand_taps $pin [expr {int(($rank + 1) * $share) > int($rank * $share) ? "three" : "two"}]
}

# channels of column A, north (0) to south
set centres [list [expr {([[[$block findInst u_tile_0] getBBox] yMax] + [$core yMax]) / 2}]]
for {set index 1} {$index < $rows_of_tiles} {incr index} {
  set upper [[$block findInst u_tile_[expr {$index - 1}]] getBBox]
  set lower [[$block findInst u_tile_$index] getBBox]
  lappend centres [expr {([$upper yMin] + [$lower yMax]) / 2}]
}
lappend centres [expr {([[[$block findInst u_tile_[expr {$rows_of_tiles - 1}]] getBBox] yMin] + [$core yMin]) / 2}]

# registers by channel, placed by bus_blocks.tcl once operand_taps.tcl has added the inverters of the other taps
set ::bus_groups [dict create]
set ::bus_centres $centres
set ::operand_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_feeder\.(op_[a-z0-9_]+(\[\d+\])?)\$} $name -> pin] && [dict exists $::operand_taps $pin]} {
    if {[dict get $::operand_taps $pin] eq "three"} {
      set channel [expr {$rows_of_tiles / 2}]
    } elseif {[dict get $pin_y $pin] > $tile_height / 2} {
      set channel 1
    } else {
      set channel [expr {$rows_of_tiles - 1}]
    }
    dict set ::operand_roots $pin $channel
    dict set ::operand_registers $pin $inst
    dict lappend ::bus_groups $channel [list [dict get $pin_y $pin] $inst]
  } elseif {[regexp {^u_result_collect\.lower_record\[(\d+)\]} $name -> bit]} {
    dict lappend ::bus_groups [expr {$bit % 2 ? 0 : $rows_of_tiles}] [list $bit $inst]
  }
}
