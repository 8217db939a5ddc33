set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap flops for scan flops
# scan_replace fails on asap7, so each DFFHQN is rebuilt as the SDFH of its drive and threshold, under its own
# name. SI stays open until the chains are stitched.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
}

# unstitched flops with a place
# This file runs again after global placement. Before it, no flop is placed and nothing more is done.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {![llength $flops]} {
  return
}

# order the chains by location
# Every flop of the tile is on core_clk. The south half of the flops goes on chain 0, the north half on chain 1.
# A chain runs east from the middle of the west edge on its inner half and back on its outer half, in
# columns 2.7 um wide that it walks up and down in turn.
set flops [lsort -integer -index 2 $flops]
set half [expr {[llength $flops] / 2}]
set column_width [expr {int(2.7 * [$block getDbUnitsPerMicron])}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]
foreach chain {0 1} {
  set members [lindex $chains $chain]
  set quarter [expr {[llength $members] / 2}]
  set outer [lrange $members 0 $quarter-1]
  set inner [lrange $members $quarter end]
  if {$chain == 1} {
    lassign [list $outer $inner] inner outer
  }
  set order {}
  foreach part [list $inner $outer] direction {increasing decreasing} {
    set keyed [lmap flop $part {
      set column [expr {[lindex $flop 1] / $column_width}]
      set y [lindex $flop 2]
      list $column [expr {$column % 2 ? -$y : $y}] [lindex $flop 0]
    }]
    set keyed [lsort -integer -$direction -index 0 [lsort -integer -index 1 $keyed]]
    lappend order {*}[lmap flop $keyed {lindex $flop 2}]
  }

  # scan_in buffer
  # New names carry no brackets. Sign-off read scan_in_buffer[0] back from the SPEF as a bus bit and lost
  # the parasitics of its nets.
  set first [lindex $order 0]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm Y] connect $input
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED

  # stitch
  set previous $input
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out buffer
  set last [lindex $order end]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set unread [list [$scan_out getNet]]
  $scan_out disconnect
  set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $scan_out connect $output
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  # the RTL tied scan_out low: remove the tie and its buffers
  while {[llength $unread]} {
    set unread [lassign $unread net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend unread [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "scan chain $chain: [llength $order] flops"
}

# supplies of the new buffers
global_connect
