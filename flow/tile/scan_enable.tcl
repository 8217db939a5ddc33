set db [ord::get_db]
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]

# take out the buffers that placement left
# Placement buffers scan_en as it finds it, which gave a tree 13 levels deep with 563 loads on one net. Every
# buffer and inverter behind the port is removed and each SE pin goes back on the port's net. The new buffers
# and nets are dont_touch, so that later repairs leave the tree as it is built here.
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
# The core is cut into a grid of 12 columns and 8 rows. A grid cell with more than 32 loads gets one leaf
# buffer for every 32, taken in order of height.
set core [$block getCoreArea]
set columns 12
set rows 8
set cluster_size 32
set regions [dict create]
foreach pin [$scan_enable getITerms] {
  set box [[$pin getInst] getBBox]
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
dict for {region members} $regions {
  lassign $region column row
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
    set group [lrange $members $first [expr {$first + $cluster_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set name "scan_en_leaf_${column}_${row}_[expr {$first / $cluster_size}]"
    set buffer [add_buffer $block $leaf_master $name $x $y [lmap member $group {lindex $member 2}]]
    dict lappend leaves $column [$buffer findITerm A]
  }
}

# one column buffer for the leaves of each column, one root buffer at the port
set column_master [$db findMaster BUFx8_ASAP7_75t_L]
set column_inputs {}
dict for {column inputs} $leaves {
  set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  set buffer [add_buffer $block $column_master "scan_en_column_$column" $x $y $inputs]
  lappend column_inputs [$buffer findITerm A]
}
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set root [add_buffer $block $column_master scan_en_root [$core xMin] [$pin_box yMin] $column_inputs]
[$root findITerm A] connect $scan_enable

# keep the tree
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

global_connect
puts "scan_en tree: [llength $sinks] loads, [dict size $regions] regions, [llength [concat {*}[dict values $leaves]]] leaf buffers"
