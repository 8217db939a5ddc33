set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set bands 32
set band_rows [expr {[llength $rows] / $bands}]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# register groups from west to east
# The last field says whether words narrower than 32 bits spread over the bands.
set groups {
  port {^in_\w+_reg} 0
  buffer {^u_operand_buffer\.buf_\w+_reg} 0
  stage1 {^u_fma_\d+\.stage1_} 1
  stage2 {^u_fma_\d+\.stage2_} 1
  stage3 {^u_fma_\d+\.stage3_} 1
  stage4 {^u_fma_\d+\.stage4_} 1
  stage5 {^u_fma_\d+\.stage5_} 1
  result {^out_\w+_reg} 0
}

# register bits by group
set members [dict create]
set widths [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set name [string map {\\ ""} [$inst getName]]
  regexp {^([^$\[]+)(?:\[(\d+)\])?} $name -> word bit
  if {$bit eq ""} {
    set bit 0
  }
  foreach {group pattern spread} $groups {
    if {[regexp $pattern $word]} {
      dict lappend members $group [list $word $bit $inst]
      if {![dict exists $widths $word] || [dict get $widths $word] <= $bit} {
        dict set widths $word [expr {$bit + 1}]
      }
      break
    }
  }
}

# band of a register bit
# Bit i of a 32-bit word lies in band i, as its pins do, and so does bit i of a narrower word at the ports and
# in the operand buffer. Other words spread their bits evenly over the bands, flags in the middle.
proc band_of {bit width bands spread} {
  if {$width <= $bands && !$spread} {
    return $bit
  }
  return [expr {int(($bit + 0.5) * $bands / $width)}]
}

# logic area before each group
# It is traced back from the group's D pins to flops, clock gates and ports, each port with its buffer.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set seen [dict create]
set logic_area [dict create]
foreach {group pattern spread} $groups {
  set area 0
  set nets [lmap member [dict get $members $group] {[[lindex $member 2] findITerm D] getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      incr area [expr {[$port_buffer getWidth] * [$port_buffer getHeight]}]
    }
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      set master [$cell getMaster]
      if {![$pin isOutputSignal] || [regexp {^(SDFH|ICG|DFF)} [$master getName]]} {
        continue
      }
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict set logic_area $group $area
}

# column widths
# Each group takes a block of columns as wide as its fullest band, and the logic before it gets a share of
# the free width in proportion to its area. The output buffers get theirs after the last group.
# Columns stand two flop widths apart, so that the logic next to the flops fits between them. Packed wall to
# wall, the 1643 operand buffer flops filled 8 um of the core and global routing overflowed across them.
set flop_width [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]
set column_pitch [expr {int(ceil(2.0 * $flop_width / $site_width)) * $site_width}]
set block_width [dict create]
set used 0
foreach {group pattern spread} $groups {
  set per_band [dict create]
  foreach member [dict get $members $group] {
    lassign $member word bit
    dict incr per_band [band_of $bit [dict get $widths $word] $bands $spread]
  }
  set fullest [tcl::mathfunc::max {*}[dict values $per_band]]
  dict set block_width $group [expr {int(ceil(double($fullest) / $band_rows)) * $column_pitch + $flop_width}]
  incr used [dict get $block_width $group]
}
set outputs [llength [get_ports -filter "direction == output"]]
set trailing [expr {$outputs * [$port_buffer getWidth] * [$port_buffer getHeight]}]
set total_logic [expr {[tcl::mathop::+ {*}[dict values $logic_area]] + $trailing}]
set free [expr {[$core dx] - $used}]

# first free site at or east of x
proc free_site {spans x width origin site_width} {
  set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$x + $width > $left && $x < $right} {
      set x $right
    }
  }
  return $x
}

# taps already placed
set occupied [dict create]
foreach entry $rows {
  dict set occupied [lindex $entry 0] {}
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# place the registers
# The list of sites names each register, its corner in um and its orientation as DEF writes them.
set def_orient {R0 N MX FS MY FN R180 S}
set sites [open $::env(RESULTS_DIR)/datapath_sites.txt w]
set x [$core xMin]
set placed 0
foreach {group pattern spread} $groups {
  set x [expr {$x + int($free * [dict get $logic_area $group] / $total_logic)}]
  set by_band [dict create]
  foreach member [lsort -index 0 [lsort -integer -index 1 [dict get $members $group]]] {
    lassign $member word bit inst
    dict lappend by_band [band_of $bit [dict get $widths $word] $bands $spread] $inst
  }
  dict for {band insts} $by_band {
    set index 0
    foreach inst $insts {
      lassign [lindex $rows [expr {$band * $band_rows + $index % $band_rows}]] y row
      set width [[$inst getMaster] getWidth]
      set column_x [expr {$x + ($index / $band_rows) * $column_pitch}]
      set left [free_site [dict get $occupied $y] $column_x $width [$core xMin] $site_width]
      if {$left + $width > [$core xMax]} {
        error "datapath: [$inst getName] does not fit in its band"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $left [expr {$left + $width}]]
      puts $sites [format "%s %.3f %.3f %s" [$inst getName] [expr {$left / $dbu}] [expr {$y / $dbu}] [dict get $def_orient [$row getOrient]]]
      incr index
      incr placed
    }
  }
  set x [expr {$x + [dict get $block_width $group]}]
}
close $sites
puts [format "datapath: %d of %d flops at scripted sites (%.1f%%)" $placed $flop_count [expr {100.0 * $placed / $flop_count}]]
