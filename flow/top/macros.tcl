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

# the floorplan step chose the pitch that keeps every tile on track
set tile_pitch [[odb::dbIntProperty_find $block tile_pitch] getValue]
set channel [expr {$tile_pitch - $tile_height}]

# tile column, u_tile_0 at the north
set tile_x [expr {$core_left + $memory_width + $keepout_x + $feeder_width}]
set tile_y {}
lassign [on_track $tile_master R0 $tile_x [expr {$core_bottom + $channel}] 1] tile_x lowest_y
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile_$index]
  if {$inst eq "NULL"} {
    error "u_tile_$index is missing"
  }
  set y [expr {$lowest_y + (7 - $index) * $tile_pitch}]
  lassign [place_on_track $inst R0 $tile_x $y 1] x y
  if {$y != $lowest_y + (7 - $index) * $tile_pitch} {
    error "u_tile_$index is off its column pitch"
  }
  lappend tile_y $y
}

# SRAM column west of the feeder, centred on the column, tmax store in the middle where the update path crosses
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

# no cells beside or between the SRAMs
set column_right [expr {$memory_east + $keepout_x}]
set column_bottom [expr {$memory_bottom - $keepout_y}]
set column_top [expr {$memory_top + $keepout_y}]
create_blockage -region [microns [list $core_left $column_bottom $column_right $column_top]]

# Rows west of the narrower SRAMs would get end caps under that blockage, which detailed placement rejects, so
# every row beside the column starts east of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $column_bottom || [$box yMin] >= $column_top || [$box xMin] >= $column_right} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set cut [expr {($column_right - [$box xMin] + $spacing - 1) / $spacing}]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  set sites [expr {[$row getSiteCount] - $cut}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[$box xMin] + $cut * $spacing}] $y $orientation HORIZONTAL $sites $spacing
}

# Soft blockages keep global placement out of the channels and ends of the column, while buffers may still go there.
set tile_right [expr {$tile_x + $tile_width}]
set edges [list $core_bottom]
foreach y [lreverse $tile_y] {
  lappend edges $y [expr {$y + $tile_height}]
}
lappend edges $core_top
foreach {bottom top} $edges {
  create_blockage -soft -region [microns [list $tile_x $bottom $tile_right $top]]
}

# No rows in the strip along the tile column's west edge, nor at the channels' mouths. All eight tiles take their
# operands at that edge, so the operand trees' trunks run up and down beside it. The rows stopped
# MACRO_ROWS_HALO_X short of each tile, but in a channel they ran on past the tile column's west edge, so the last
# buffer of a tree was legalized into the mouth beside the corner, and its wire went back along the tile's edge
# to the pin: in run top-final-5 the global route's two overflowing gcell edges lay there, with 356 such buffers
# within 2 um of the edge. With the rows cut from TILE_STRIP um west of the column (the halo's width; 3 um moved
# the overflow into the feeder) to MOUTH_DEPTH um inside the channels, the nearest site to a west pin lies in the
# feeder at the pin's own height, and the wire reaches the pin straight on M4 or M6.
set strip_west [expr {$tile_x - round($::env(TILE_STRIP) * $dbu)}]
set mouth_east [expr {$tile_x + round($::env(MOUTH_DEPTH) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip_west || [$box xMin] >= $mouth_east} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  # the part west of the strip, ending on a site of its own
  set west_sites [expr {($strip_west - [$box xMin]) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orientation HORIZONTAL $west_sites $pitch
  }
  # the part east of the mouth, from the first whole site
  set skip [expr {($mouth_east - [$box xMin] + $pitch - 1) / $pitch}]
  set east_sites [expr {([$box xMax] - [$box xMin]) / $pitch - $skip}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + $skip * $pitch}] $y $orientation HORIZONTAL \
      $east_sites $pitch
  }
}
