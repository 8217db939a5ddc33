set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Returns the clock port (clk or pclk) behind a clock pin, through any buffers and inverters.
proc clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The reset synchronizers and the bridge's level synchronizers stay plain flops off every chain, so that no
# scan mux or chain wire touches a stage that samples another domain.
proc synchronizer {inst} {
  regexp {_sync\.} [$inst getName]
}

# swap flops for scan flops
# scan_replace fails on asap7, so each DFFHQN is rebuilt as the SDFH of its drive and threshold, under its own
# name. SI stays open until the chains are stitched.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] || [synchronizer $inst]} {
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

# unstitched flops with a place, by clock
# This file runs again after global placement. Before it, no flop is placed and nothing more is done.
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
if {![llength [dict get $domains clk]]} {
  return
}

# order the chains by location
# A domain is cut by x into chains of equal length. Each chain runs north through the west half of its flops
# and back south through the east half, in bands 2.16 um tall walked east and west in turn, so that both of
# its ends lie near the scan pins on the south edge.
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(2.16 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chains {}
foreach {port first_chain count} {clk 16 3 pclk 19 1} {
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach part [list [lrange $members 0 $half-1] [lrange $members $half end]] direction {increasing decreasing} {
      set keyed [lmap flop $part {
        set band [expr {[lindex $flop 2] / $band_height}]
        set x [lindex $flop 1]
        list $band [expr {$band % 2 ? -$x : $x}] [lindex $flop 0]
      }]
      set keyed [lsort -integer -$direction -index 0 [lsort -integer -index 1 $keyed]]
      lappend order {*}[lmap flop $keyed {lindex $flop 2}]
    }
    lappend chains [expr {$first_chain + $index}] $order
  }
}

foreach {chain order} $chains {
  # scan_in buffer
  # New names carry no brackets, because sign-off reads such a name back from the SPEF as a bus bit.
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
