# Where the hold buffers of a routed layout lead: each hold buffer's fan-out is followed through buffers and
# other hold buffers to the first pin that is not a buffer's, and the buffer is counted by the kinds of pin
# found there (an SRAM's or a tile's input, a flop's D or SI, any other cell's input). A buffer whose fan-out
# ends on more than one kind is counted under all of them, joined by '+'. With HOLD_PATHS_INVERTERS=1 the walk also
# passes through inverters, so that a buffer in front of an inverter that drives an SRAM counts as the SRAM's.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set passed [expr {[info exists ::env(HOLD_PATHS_INVERTERS)] && $::env(HOLD_PATHS_INVERTERS) eq "1" ? \
  {^(BUF|HB|INV)} : {^(BUF|HB)}}]
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^hold\d+$} [$inst getName]] || [regexp $::passed $master]}]
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "rtu_tile" ? "tile input" : "SRAM input"}]
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan input (SI)" : ($pin eq "D" ? "flop D" : "flop $pin")}]
  }
  return "logic input"
}

array set count {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  incr total
  set kinds {}
  set frontier [list $inst]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set load [$sink getInst]
          if {[is_buffer $load]} {
            if {![dict exists $seen [$load getName]]} {
              dict set seen [$load getName] 1
              lappend next $load
            }
          } else {
            lappend kinds [pin_kind $sink]
          }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
          lappend kinds "output port"
        }
      }
    }
    set frontier $next
  }
  set key [join [lsort -unique $kinds] " + "]
  if {$key eq ""} {
    set key "no load"
  }
  if {![info exists count($key)]} {
    set count($key) 0
  }
  incr count($key)
}
if {$total == 0} {
  puts "FAIL no hold buffer (hold<n>) in $::env(DEF_FILE)"
  exit 1
}
puts "hold buffers of $::env(DEF_FILE) by where their fan-out leads[expr {$passed eq {^(BUF|HB)} ? {} : { (through inverters)}}]"
foreach key [lsort [array names count]] {
  puts [format "%7d  %s" $count($key) $key]
}
puts [format "%7d  in all" $total]
