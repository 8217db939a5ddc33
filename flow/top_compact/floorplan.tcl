# Die and core of the compact top of release 1.4: two columns of four tiles, column A (u_tile_0 to u_tile_3) west
# of column B (u_tile_4 to u_tile_7), with the SRAM column and the feeder west of column A and the result strip east
# of column B (specification, section Release 1.4).
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles and SRAMs by master
set tile_master [$db findMaster rtu_tile]
set tile_count 0
set memory_count 0
set memory_width 0
set memory_stack 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile_master} {
    incr tile_count
  } elseif {[$master isBlock]} {
    incr memory_count
    set memory_width [expr {max($memory_width, [$master getWidth])}]
    set memory_stack [expr {$memory_stack + [$master getHeight]}]
  }
}
set rows_of_tiles $::env(TILE_ROWS)
if {$tile_count != 2 * $rows_of_tiles || $memory_count != 7} {
  error "expected [expr {2 * $rows_of_tiles}] tiles and 7 SRAMs, found $tile_count and $memory_count"
}

# sizes in database units
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set feeder_width [expr {round($::env(FEEDER_WIDTH) * $dbu)}]
set result_width [expr {round($::env(RESULT_WIDTH) * $dbu)}]
set centre_width [expr {round($::env(CENTRE_CHANNEL) * $dbu)}]

# The row pitch is a whole number of track pitches of every horizontal layer that carries tile pins, so that once
# the lowest row of tiles is on track, all are.
set track_period 1
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
        continue
      }
      set a $track_period
      set b [$layer getPitchY]
      while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
      }
      set track_period [expr {$track_period * [$layer getPitchY] / $a}]
    }
  }
}
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set tile_pitch [expr {(($tile_height + $channel + $track_period - 1) / $track_period) * $track_period}]
set channel [expr {$tile_pitch - $tile_height}]
odb::dbIntProperty_create $block tile_pitch $tile_pitch

# Core: the rows of tiles with a channel above, below and between them, in whole placement rows. The lowest row of
# tiles is brought on track by moving it less than a track period, which the outer channels absorb.
set core_height [expr {$rows_of_tiles * $tile_height + ($rows_of_tiles + 1) * $channel}]
set core_height [expr {(($core_height + $row_height - 1) / $row_height) * $row_height}]
set core_width [expr {$memory_width + $keepout_x + $feeder_width + 2 * $tile_width + $centre_width + $result_width}]
set core_width [expr {(($core_width + $site_width - 1) / $site_width) * $site_width}]
if {$memory_stack + 6 * $spacing > $core_height} {
  error "the SRAM column does not fit beside the tiles"
}

set ::env(DIE_AREA) [join [lmap value [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  {format %.3f [expr {double($value) / $dbu}]}]]
set ::env(CORE_AREA) [join [lmap value [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  {format %.3f [expr {double($value) / $dbu}]}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA), row pitch [expr {double($tile_pitch) / $dbu}] um,\
  tile channel [expr {double($channel) / $dbu}] um, centre channel [expr {double($centre_width) / $dbu}] um"
