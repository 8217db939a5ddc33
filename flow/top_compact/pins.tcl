# Pins of the compact top: every port on the edge that release 1.0 gives it, in the same order along that edge,
# spread over the new edges (specification, section Release 1.4).
# Returns the bits of each named port in ascending bit order.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend found [list 0 $bterm_name]
      } elseif {[regexp "^$name\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
        lappend found [list $bit $bterm_name]
      }
    }
    if {![llength $found]} {
      error "port $name is missing"
    }
    foreach pair [lsort -integer -index 0 $found] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# Places the pins in order along one edge, from low to high coordinate, at a whole number of tracks apart.
proc place_edge {edge layer pins low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set pitch [expr {(($high - $low) / [llength $pins] / $step) * $step}]
  if {$pitch < 2 * $step} {
    error "[llength $pins] pins do not fit on the $edge edge"
  }
  set first [expr {($low + $high - ([llength $pins] - 1) * $pitch) / 2}]
  set first [expr {$origin + (($first - $origin) / $step) * $step}]
  foreach pin $pins {
    switch $edge {
      west {set location [list [$die xMin] $first]}
      east {set location [list [$die xMax] $first]}
      south {set location [list $first [$die yMin]]}
      north {set location [list $first [$die yMax]]}
    }
    place_pin -pin_name $pin -layer $layer -location [lmap value $location {expr {double($value) / $dbu}}] \
      -force_to_die_boundary
    incr first $pitch
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_top [$die yMax]
set corner [expr {round(5 * $dbu)}]
# the west edge of column A, which stands east of the feeder and the SRAM column
set column_a_x [[[$block findInst u_tile_0] getBBox] xMin]
set side_layer M4
set end_layer M5

# west: the order of release 1.0 over the whole edge, which the SRAM column now spans; the wires cross it above
# the SRAMs' own layers
set west_pins [port_bits {tri_v2_z tri_id tri_v2_x tri_v2_y tri_v1_y tri_v1_z}]
lappend west_pins {*}[port_bits {tri_valid tri_ready tri_index clk rst_n req_valid req_ready req_slot req_tri}]
lappend west_pins {*}[port_bits {ray_valid ray_ready ray_slot ray_org_x ray_org_y ray_org_z ray_kx ray_ky ray_kz}]
lappend west_pins {*}[port_bits {ray_sx ray_sy ray_sz ray_cull ray_tmax}]
lappend west_pins {*}[port_bits {tri_v0_z tri_v1_x tri_v0_x tri_v0_y}]
place_edge west $side_layer $west_pins [expr {$die_bottom + $corner}] [expr {$die_top - $corner}]

# east: tmax updates at the middle channel between the rows of tiles, where the update crosses both columns to the
# tmax store, hit records on both sides of them
set hit_low [port_bits {hit_valid hit_flag hit_slot hit_id hit_t}]
set tmax_pins [port_bits {tmax_valid tmax_slot tmax_value}]
set hit_high [port_bits {hit_det hit_u hit_v hit_w}]
set east_pins [concat $hit_low $tmax_pins $hit_high]
set east_pitch [expr {round(0.48 * $dbu)}]
set middle [expr {$::env(TILE_ROWS) / 2}]
set crossing [expr {([[[$block findInst u_tile_[expr {$middle - 1}]] getBBox] yMin] + \
  [[[$block findInst u_tile_$middle] getBBox] yMax]) / 2}]
set east_low [expr {$crossing - ([llength $hit_low] + [llength $tmax_pins] / 2) * $east_pitch}]
place_edge east $side_layer $east_pins $east_low [expr {$east_low + [llength $east_pins] * $east_pitch}]

# north: apb over the feeder and SRAM column
set apb_pins [port_bits {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}]
place_edge north $end_layer $apb_pins [expr {$die_left + $corner}] $column_a_x

# south: scan over the feeder and SRAM column
set scan_pins [port_bits {scan_en scan_in scan_out}]
place_edge south $end_layer $scan_pins [expr {$die_left + $corner}] $column_a_x
