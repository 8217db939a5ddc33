# Tiles, SRAMs, blockages and rows of the compact top (specification, section Release 1.4).
# Returns the nearest origin from {x y} in the given direction (1 up, -1 down) that puts the signal pins of the master,
# in the given orientation, on the routing tracks of their layers. Only R0 and MY are used here.
proc on_track {master orientation x y direction} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set rules {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [dict exists $rules [$layer getName]]} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set tracks [$grid getGridY]
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          set axis y
        } else {
          set tracks [$grid getGridX]
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$orientation eq "MY"} {
            set center [expr {$width - $center}]
          }
          set axis x
        }
        set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        dict set rules [$layer getName] [list $axis [expr {[lindex $tracks 0] - $center}] $step]
      }
    }
  }
  foreach axis {x y} {
    set start [set $axis]
    for {set shift 0} {$shift < 100000} {incr shift} {
      set value [expr {$start + $direction * $shift}]
      set fits 1
      dict for {name rule} $rules {
        lassign $rule rule_axis offset step
        if {$rule_axis eq $axis && ($value - $offset) % $step != 0} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set $axis $value
        break
      }
    }
    if {!$fits} {
      error "no on-track origin for [$master getName] near $start on $axis"
    }
  }
  return [list $x $y]
}

proc place_on_track {inst orientation x y direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [on_track [$inst getMaster] $orientation $x $y $direction] x y
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc microns {values} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $values {expr {double($value) / $dbu}}
}


set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set tile_master [$db findMaster rtu_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set rows_of_tiles $::env(TILE_ROWS)
set memories {}
set memory_width 0
set memory_stack 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && $master ne $tile_master} {
    lappend memories $inst
    set memory_width [expr {max($memory_width, [$master getWidth])}]
    set memory_stack [expr {$memory_stack + [$master getHeight]}]
  }
}
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set feeder_width [expr {round($::env(FEEDER_WIDTH) * $dbu)}]
set centre_width [expr {round($::env(CENTRE_CHANNEL) * $dbu)}]

# the floorplan step chose the row pitch that keeps every tile on track
set tile_pitch [[odb::dbIntProperty_find $block tile_pitch] getValue]
set channel [expr {$tile_pitch - $tile_height}]

# Column A east of the feeder, mirrored (MY) so that its operand, clock, reset and scan pins face east and its
# result pins west; column B in R0 beyond the centre channel, its operand pins facing west. Both columns run from
# their first tile at the north to their last at the south, one row of tiles at each height.
set column_a_x [expr {$core_left + $memory_width + $keepout_x + $feeder_width}]
set column_b_x [expr {$column_a_x + $tile_width + $centre_width}]
lassign [on_track $tile_master R0 $column_b_x [expr {$core_bottom + $channel}] 1] column_b_x lowest_y
lassign [on_track $tile_master MY $column_a_x $lowest_y 1] column_a_x lowest_y_a
if {$lowest_y_a != $lowest_y || $column_b_x - $column_a_x - $tile_width != $centre_width} {
  error "the two columns do not share an on-track row at the centre channel's width"
}
set columns [list A MY $column_a_x 0 B R0 $column_b_x $rows_of_tiles]
set tile_y {}
foreach {column orientation x first} $columns {
  for {set row 0} {$row < $rows_of_tiles} {incr row} {
    set index [expr {$first + $row}]
    set inst [$block findInst u_tile_$index]
    if {$inst eq "NULL"} {
      error "u_tile_$index is missing"
    }
    set y [expr {$lowest_y + ($rows_of_tiles - 1 - $row) * $tile_pitch}]
    lassign [place_on_track $inst $orientation $x $y 1] placed_x placed_y
    if {$placed_x != $x || $placed_y != $y} {
      error "u_tile_$index is off its column or row"
    }
    if {$column eq "A"} {
      lappend tile_y $y
    }
    puts "u_tile_$index: column $column, row $row, $orientation at [microns [list $x $y]]"
  }
}
set top_channel [expr {$core_top - ([lindex $tile_y 0] + $tile_height)}]
set bottom_channel [expr {[lindex $tile_y end] - $core_bottom}]
puts "channels: north [lindex [microns $top_channel] 0] um, between rows [lindex [microns $channel] 0] um,\
  south [lindex [microns $bottom_channel] 0] um, centre [lindex [microns $centre_width] 0] um"

# SRAM column west of the feeder, centred on the core, tmax store in the middle where the update path crosses
set column_order {u_tri_store_0 u_tri_store_1 u_ray_store u_tmax_store u_tri_store_2 u_tri_store_3 u_tri_store_4}
set memory_east [expr {$core_left + $memory_width}]
set column_height [expr {$memory_stack + ([llength $column_order] - 1) * $spacing}]
set cursor [expr {($core_bottom + $core_top + $column_height) / 2}]
set memory_top $cursor
foreach wrapper $column_order {
  set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] "$wrapper?u_macro"]
  if {[llength $found] != 1} {
    error "found [llength $found] macros for $wrapper"
  }
  set inst [$block findInst [lindex $found 0]]
  set master [$inst getMaster]
  # mirrored so the pins face east
  lassign [place_on_track $inst MY [expr {$memory_east - [$master getWidth]}] \
    [expr {$cursor - [$master getHeight]}] -1] x y
  set cursor [expr {$y - $spacing}]
}
set memory_bottom [expr {$cursor + $spacing}]
if {$memory_bottom < $core_bottom || $memory_top > $core_top} {
  error "the SRAM column leaves the core"
}

# no cells beside or between the SRAMs
set column_right [expr {$memory_east + $keepout_x}]
set column_bottom [expr {max($core_bottom, $memory_bottom - $keepout_y)}]
set column_top [expr {min($core_top, $memory_top + $keepout_y)}]
create_blockage -region [microns [list $core_left $column_bottom $column_right $column_top]]

# Rows west of the narrower SRAMs would get end caps under that blockage, which detailed placement rejects, so
# every row beside the column starts east of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $column_bottom || [$box yMin] >= $column_top || [$box xMin] >= $column_right} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set cut [expr {($column_right - [$box xMin] + $pitch - 1) / $pitch}]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  set sites [expr {[$row getSiteCount] - $cut}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[$box xMin] + $cut * $pitch}] $y $orientation HORIZONTAL $sites $pitch
}

# The channels between the rows of tiles stay open to global placement. Every operand bit leaves the feeder through
# one of them and fans out to eight pins in the centre channel, so its register and buffers belong near the
# centre channel's mouths. With the channels soft-blocked as in release 1.0 (run compact-1), the only free rows
# near the tiles were the result strip's, and the bus went east to it and back 110 um to the pins (-408 ps after
# global placement).
set centre_west [expr {$column_a_x + $tile_width}]

# No rows in the centre channel, nor MOUTH_DEPTH um into the channels on either side of it. Every operand, clock,
# reset and scan pin of the eight tiles lies on its two sides, so the operand bus runs north and south in it on
# M3, M5 and M7, and enters it from the channels' mouths; buffers there took the tracks that the bus needs (run
# compact-3).
set mouth [expr {round($::env(MOUTH_DEPTH) * $dbu)}]
set cut_west [expr {$centre_west - $mouth}]
set cut_east [expr {$column_b_x + $mouth}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cut_west || [$box xMin] >= $cut_east} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_west - [$box xMin]) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orientation HORIZONTAL $west_sites $pitch
  }
  set skip [expr {($cut_east - [$box xMin] + $pitch - 1) / $pitch}]
  set east_sites [expr {([$box xMax] - [$box xMin]) / $pitch - $skip}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + $skip * $pitch}] $y $orientation HORIZONTAL \
      $east_sites $pitch
  }
}
