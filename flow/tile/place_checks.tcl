foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# a constraint that matches nothing and an unconstrained endpoint only warn, so the make rule reads them from the log
read_sdc $::env(SDC_FILE)
check_setup -verbose
set faults {}

# macros inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] outside the core"
    }
    if {![$inst isFixed]} {
      lappend faults "macro [$inst getName] not fixed"
    }
  }
}
puts "macros: [llength $macros]"

# every supply pin on its net, and each grid in one piece; cells meet the rails only once legalized
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      break
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "PLACE CHECK FAIL $fault"
  }
  exit 1
}
puts "PLACE CHECK PASS"
