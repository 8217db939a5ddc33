set db [ord::get_db]
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]

# take out the buffers that placement left
# Every buffer and inverter behind the port is removed and each load goes back on the port's net. The new
# buffers and nets are dont_touch, so that later repairs leave the tree as it is built here.
set sinks {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
      odb::dbInst_destroy $inst
    } else {
      lappend sinks $pin
    }
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
foreach pin $sinks {
  if {[$pin getNet] ne $scan_enable} {
    $pin connect $scan_enable
  }
}

# leaf clusters
# The core is cut into 4 columns and 16 rows, about 50 by 37 um. A region with more than 32 loads gets one
# leaf buffer for every 32, taken in order of height. A tile counts as one load at its scan_en pin.
set core [$block getCoreArea]
set columns 4
set rows 16
set cluster_size 32
set regions [dict create]
foreach pin [$scan_enable getITerms] {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
  dict lappend regions [list $column $row] [list $y $x $pin]
}

proc add_buffer {block master name x y loads} {
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# leaf buffers
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaves [dict create]
set leaf_count 0
dict for {region members} $regions {
  lassign $region column row
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
    set group [lrange $members $first [expr {$first + $cluster_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set name "scan_en_leaf_${column}_${row}_[expr {$first / $cluster_size}]"
    set buffer [add_buffer $block $leaf_master $name $x $y [lmap member $group {lindex $member 2}]]
    set box [$buffer getBBox]
    dict lappend leaves $row [list [$box xMin] [$box yMin] [$buffer findITerm A]]
    incr leaf_count
  }
}

# one buffer for the leaves of each row, at their middle
set row_master [$db findMaster BUFx8_ASAP7_75t_L]
set row_inputs [dict create]
set row_x {}
dict for {row members} $leaves {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set buffer [add_buffer $block $row_master "scan_en_row_$row" $x $y [lmap member $members {lindex $member 2}]]
  dict lappend row_inputs [expr {$row / 2}] [$buffer findITerm A]
  lappend row_x $x
}

# spine from the port up the core
# One net from the port to every row buffer had 1.5 ns of slew at the far rows, because the core is 590 um tall.
# A spine buffer every two rows of regions, about 74 um apart, drives the next one and its own row buffers.
set spine_x [expr {[tcl::mathop::+ {*}$row_x] / [llength $row_x]}]
set next ""
for {set group [tcl::mathfunc::max {*}[dict keys $row_inputs]]} {$group >= 0} {incr group -1} {
  set loads {}
  if {[dict exists $row_inputs $group]} {
    set loads [dict get $row_inputs $group]
  }
  if {$next ne ""} {
    lappend loads $next
  }
  set y [expr {[$core yMin] + (2 * $group + 1) * [$core dy] / $rows}]
  set buffer [add_buffer $block $row_master "scan_en_spine_$group" $spine_x $y $loads]
  set next [$buffer findITerm A]
}
$next connect $scan_enable

# keep the tree
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

global_connect
puts "scan_en tree: [llength $sinks] loads, [dict size $regions] regions, $leaf_count leaf buffers"
