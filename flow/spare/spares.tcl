set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set ::row_height [[$flop_master getSite] getHeight]
set ::site_width [[$flop_master getSite] getWidth]

# cluster footprint
# A cluster is laid out in rows of the given width, then legalized by detailed placement with the other cells.
set ::cluster_width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
set ::cluster_rows $::env(SPARE_CLUSTER_ROWS)
set ::cluster_height [expr {$::cluster_rows * $::row_height}]
set keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]

# where a cluster may not go
# Macros with a keep-out around them and the scripted register columns, whose flops are FIXED before global
# placement.
set ::blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                          [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  } elseif {[$inst getPlacementStatus] eq "FIXED" && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::rows {}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# a box is free when rows cover it and nothing blocked overlaps it
proc free_box {box} {
  foreach other $::blocked {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  lassign $box x0 y0 x1 y1
  set covered 0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 >= $y0 && $ry1 <= $y1 && $rx0 <= $x0 && $rx1 >= $x1} {
      incr covered
    }
  }
  expr {$covered == $::cluster_rows}
}

# nearest free cluster box to a point, searched outward in steps of one cluster height, snapped to rows and sites
proc find_box {x y radius} {
  set step $::cluster_height
  for {set ring 0} {$ring * $step <= $radius} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set x0 [expr {$x + $dx * $step - $::cluster_width / 2}]
        set y0 [expr {$y + $dy * $step - $::cluster_height / 2}]
        set x0 [expr {[$::core xMin] + (($x0 - [$::core xMin]) / $::site_width) * $::site_width}]
        set y0 [expr {[$::core yMin] + (($y0 - [$::core yMin]) / $::row_height) * $::row_height}]
        set box [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + $::cluster_height}]]
        if {[free_box $box]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $box]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lindex $best 1]
    }
  }
  return {}
}

# cluster sites
# A regular grid over the core, and denser clusters around the registers of the logic that ECOs touch most
# often. A point with no free box within a third of the grid pitch is left out.
lassign $::env(SPARE_GRID) columns grid_rows
set pitch_x [expr {([$::core xMax] - [$::core xMin]) / $columns}]
set pitch_y [expr {([$::core yMax] - [$::core yMin]) / $grid_rows}]

# With SPARE_GRID_REACH set, a grid point with no placed register within that many um is left out. A spare
# flop far from every other sink pulls a branch of the clock tree of its own into an empty corner or a channel,
# which on the top spread the flops' clock arrival from 16 to 77 ps; near a register it joins that register's
# leaf.
set registers {}
if {[info exists ::env(SPARE_GRID_REACH)]} {
  set reach [expr {$::env(SPARE_GRID_REACH) * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lappend registers [$inst getLocation]
    }
  }
}
set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$::core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$::core yMin] + round(($row + 0.5) * $pitch_y)}]
    if {[llength $registers]} {
      set near 0
      foreach place $registers {
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
    }
    set box [find_box $x $y [expr {min($pitch_x, $pitch_y) / 3}]]
    if {$box ne ""} {
      lappend sites [list grid $box 0]
      lappend ::blocked $box
    }
  }
}

# Each zone names a register pattern, its number of clusters and how many of them also hold a flop on pclk.
# Its clusters go round the registers' centre, one cluster pitch apart.
set zone_pitch [expr {round($::env(SPARE_ZONE_PITCH) * $dbu)}]
foreach {zone pattern count pclk_flops} $::env(SPARE_ZONES) {
  set sum_x 0
  set sum_y 0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr members
    }
  }
  if {!$members} {
    error "spare zone $zone: no placed register matches $pattern"
  }
  set centre_x [expr {$sum_x / $members}]
  set centre_y [expr {$sum_y / $members}]
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {2 * acos(-1) * $index / $count}]
    set x [expr {round($centre_x + ($count > 1 ? $zone_pitch * cos($angle) : 0))}]
    set y [expr {round($centre_y + ($count > 1 ? $zone_pitch * sin($angle) : 0))}]
    set box [find_box $x $y [expr {4 * $zone_pitch}]]
    if {$box eq ""} {
      error "spare zone $zone: no free place for cluster $index"
    }
    lappend sites [list $zone $box [expr {$index < $pclk_flops}]]
    lappend ::blocked $box
  }
}

# clocks
# Spare flops hang on the clock ports' nets, so that the tree builder takes them as sinks.
set core_clock [[$block findBTerm clk] getNet]
set apb_clock "NULL"
if {[$block findBTerm pclk] ne "NULL"} {
  set apb_clock [[$block findBTerm pclk] getNet]
}

# clusters
# Inputs of NAND2 and OAI22 go to the tie-high cell and every other input to the tie-low cell. Outputs stay
# open, and the gates and tie cells are dont_touch so that no repair takes or resizes them. A flop keeps its
# data input tied and its output on a net of its own, which the scan stitching joins to the next flop.
set report [open $::env(SPARE_REPORT) w]
puts $report "cluster zone x_um y_um cells"
set cluster 0
foreach site $sites {
  lassign $site zone box pclk_flop
  lassign $box x0 y0
  set prefix "spare_c$cluster"
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  foreach {master name} [list $tie_high tiehi $tie_low tielo] {
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    [$inst findITerm [expr {$name eq "tiehi" ? "H" : "L"}]] connect [expr {$name eq "tiehi" ? $high : $low}]
    lappend cells $inst
  }
  set members $::env(SPARE_MIX)
  if {$pclk_flop} {
    lappend members SDFHx1_ASAP7_75t_L:apbflop:1
  }
  foreach member $members {
    lassign [split $member :] master_name kind count
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
      if {[$master isSequential]} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [expr {$kind eq "apbflop" ? $apb_clock : $core_clock}]
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}${index}_q]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {[regexp {^(NAND|OAI)} $master_name] ? $high : $low}]
          }
        }
      }
      lappend cells $inst
    }
  }

  # pack the cluster row by row
  set x $x0
  set y $y0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [lindex $box 2]} {
      set x $x0
      set y [expr {$y + $::row_height}]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + $width}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts $report [format "%d %s %.3f %.3f %d" $cluster $zone [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [llength $cells]]
  incr cluster
}
close $report
global_connect
puts "spare cells: $cluster clusters"
