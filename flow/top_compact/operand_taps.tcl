# Operand bus taps, made before global placement.
# Every shared operand bit reaches its eight pins through buffers at the mouths of the channels between the rows
# of tiles, west of the centre channel, each driving the pins of the rows beside its channel, so that a bit runs
# once past any row in the centre channel and no branch there is longer than about 65 um. Left to repair, the bus
# got trees whose branches doubled back along the centre channel, which overflowed beside the inner rows (run
# compact-3); a single tap for all four rows reached 513 ps of slew at the far pins (run compact-9). Two taps use
# the channels below the first and above the last row, three the outer channels and the middle one, and their
# share balances the wires through each mouth.
# Each tap is fed along its own channel from an inverter of its own on the register's output, in the feeder
# beside that channel. Fed over column A instead, from the register's channel, the far taps needed repeaters that
# repair put among the taps, and their wires jogged through the mouths (runs compact-10 to compact-13).
set db [ord::get_db]
set block [ord::get_db_block]
set tap_master [$db findMaster $::env(OPERAND_TAP_BUFFER)]
set rows_of_tiles $::env(TILE_ROWS)

# channels of each kind and the rows of tiles that each serves
set last [expr {$rows_of_tiles - 1}]
set middle [expr {$rows_of_tiles / 2}]
set taps_of [dict create two [list 1 {0 1} $last [list [expr {$last - 1}] $last]] \
  three [list 0 0 $middle [list [expr {$middle - 1}] $middle] $rows_of_tiles $last]]

set made [dict create]
set slot 0
dict for {pin kind} $::operand_taps {
  set net [[[$block findInst u_tile_0] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "u_tile_0/$pin is not connected"
  }
  for {set index 1} {$index < 2 * $rows_of_tiles} {incr index} {
    if {[[[$block findInst u_tile_$index] findITerm $pin] getNet] ne $net} {
      error "u_tile_$index/$pin is not on the net of u_tile_0/$pin"
    }
  }

  # the register's inverter, which drives the tile pins
  set inverter [[$net getFirstOutput] getInst]
  set register [dict get $::operand_registers $pin]
  set output [[$register findITerm QN] getNet]
  if {![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $output} {
    error "$pin is not driven by an inverter on [$register getName]/QN"
  }

  set label [string map {[ _ ] {}} $pin]
  set root [dict get $::operand_roots $pin]
  set held {}
  foreach {channel served} [dict get $taps_of $kind] {
    set input $net
    if {$channel != $root} {
      set copy [odb::dbInst_create $block [$inverter getMaster] operand_inverter_c${channel}_$label]
      set input [odb::dbNet_create $block operand_bit_c${channel}_$label]
      [$copy findITerm A] connect $output
      [$copy findITerm Y] connect $input
      dict lappend ::bus_groups $channel [list [dict get $::operand_pin_y $pin] $copy]
    }
    # a net named as its driver reads back from SPEF as that cell's pins, so each net has a name of its own
    set tap [odb::dbInst_create $block $tap_master operand_tap_c${channel}_$label]
    set tap_net [odb::dbNet_create $block operand_bus_c${channel}_$label]
    [$tap findITerm A] connect $input
    [$tap findITerm Y] connect $tap_net
    odb::dbIntProperty_create $tap operand_slot $slot
    foreach row $served {
      foreach index [list $row [expr {$row + $rows_of_tiles}]] {
        set iterm [[$block findInst u_tile_$index] findITerm $pin]
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
    lappend held $tap $tap_net
    dict incr made $channel
  }

  # held from repair once every tap is connected
  foreach object $held {
    $object setDoNotTouch 1
  }
  incr slot
}
puts "operand taps by channel, north to south: [lsort -stride 2 -integer $made]"
