set block [ord::get_db_block]

# nets of the apb clock tree
set apb_nets [list [[$block findBTerm pclk] getNet]]
for {set index 0} {$index < [llength $apb_nets]} {incr index} {
  foreach pin [[lindex $apb_nets $index] getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      lappend apb_nets [[$inst findITerm Y] getNet]
    }
  }
}

# core flops and their leaf nets
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net in $apb_nets} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $net]
}

# one leaf buffer for each SRAM, beside the leaf of the nearest core flop
# Hung on a flop's leaf net, the SRAM clock pin and its wire slowed that leaf to 77 ps of slew at the typical
# corner. A buffer of the same cell on the same parent net keeps the SRAM at the registers' arrival.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake} [$master getName]]} {
    continue
  }
  set pins {}
  foreach name {clk rclk wclk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      lappend pins $pin
      lappend memory_clock_pins "[$inst getName]/$name"
    }
  }
  if {![llength $pins]} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $net
      set best_distance $distance
    }
  }
  set driver [[$leaf getFirstOutput] getInst]
  set wrapper [lindex [split [$inst getName] .] 0]
  set net [odb::dbNet_create $block "${wrapper}_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$driver getMaster] "${wrapper}_clock_buffer"]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {[$box xMax] + round(2.5 * [$block getDbUnitsPerMicron])}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] on ${wrapper}_clock_buffer, beside [$driver getName]"
}
global_connect

# port budgets from the built tree
# The SDC is read again so that its port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The SRAM inputs get 20 ps of hold beyond the rest, because their clock pins joined the tree after it was
# balanced and their hold requirement is the largest in the design.
set_clock_uncertainty -hold 28 [get_pins $memory_clock_pins]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
