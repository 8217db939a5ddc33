# Why the SRAMs' inputs take hold buffers: a report on a routed top at the fast corner.
# For each SRAM it gives the early arrival of the core clock at the SRAM's clock pin and at the registers that
# launch into its other input pins, the mean distance from those registers to the pins, and the hold buffers met
# on the way back from the pins (through buffers, hold buffers and inverters to the first other cell, each hold
# buffer counted once per SRAM). The views of the SRAMs ask 50 ps of hold at each input; what the clock's skew and
# the wire do not give, the hold repair adds as buffers.
# Inputs (environment): SRAM_HOLD_DEF, SRAM_HOLD_SPEF (FF), SRAM_HOLD_SDC, SRAM_HOLD_LIMITS, SRAM_HOLD_TILE_LEF,
# SRAM_HOLD_TILE_LIB (the tile's fast view), SRAM_HOLD_REPORT. A missing input, an SRAM without its clock
# arrival or a top without SRAMs ends the run with FAIL.
set report $::env(SRAM_HOLD_REPORT)
suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_lef $::env(SRAM_HOLD_TILE_LEF)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] 0]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $::env(SRAM_HOLD_TILE_LIB)
read_def $::env(SRAM_HOLD_DEF)
read_spef $::env(SRAM_HOLD_SPEF)
set ::clock_tree_built 1
set sdc $::env(SRAM_HOLD_SDC)
read_sdc $sdc
source checks/locked_period.tcl
check_locked_period $::env(SRAM_HOLD_LIMITS) func $sdc
set_propagated_clock [all_clocks]

# early arrival of the core clock's rising edge at a pin
proc early_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text match early late] || ![string is double -strict $early]} {
    return {}
  }
  return $early
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

set block [ord::get_db_block]
set channel [open $report w]
puts $channel "SRAM inputs of $::env(SRAM_HOLD_DEF) at FF, core clock arrivals in ps"
puts $channel [format "%-24s %6s %8s %8s %6s %9s %5s %6s %s" SRAM clock launch skew regs "wire(um)" pins hold \
  "other sources"]
set srams 0
set all_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $memories [$master getName]] < 0} {
    continue
  }
  incr srams
  set name [$inst getName]
  set clock_pin [expr {[$master findMTerm clk] ne "NULL" ? "clk" : "wclk"}]
  set clock [early_arrival [get_pins $name/$clock_pin]]
  if {$clock eq ""} {
    puts "FAIL no clock arrival at $name/$clock_pin"
    exit 1
  }
  set launches {}
  set distances {}
  set holds [dict create]
  set others [dict create]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        dict incr others port
        break
      }
      set cell [$driver getInst]
      set cell_master [[$cell getMaster] getName]
      set hold_buffer [regexp {^hold\d+$} [$cell getName]]
      if {$hold_buffer} {
        dict set holds [$cell getName] 1
      }
      if {$hold_buffer || [regexp {^(BUF|HB|INV)} $cell_master]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
        continue
      }
      if {[regexp {^(SDF|DFF)} $cell_master]} {
        set launch [early_arrival [get_pins [$cell getName]/CLK]]
        if {$launch eq ""} {
          puts "FAIL no clock arrival at [$cell getName]/CLK"
          exit 1
        }
        lappend launches $launch
        set box [$iterm getBBox]
        set origin [$cell getLocation]
        lappend distances [expr {(abs([$box xMin] - [lindex $origin 0]) + abs([$box yMin] - [lindex $origin 1])) / 1000.0}]
      } else {
        regsub {_ASAP7.*$} $cell_master {} kind
        dict incr others $kind
      }
      break
    }
  }
  set hold_count [dict size $holds]
  incr all_hold $hold_count
  set other_text [join [lmap {kind count} $others {format "%s %d" $kind $count}] ", "]
  puts $channel [format "%-24s %6.1f %8.1f %8.1f %6d %9.1f %5d %6d %s" $name $clock [mean $launches] \
    [expr {$clock - [mean $launches]}] [llength $launches] [mean $distances] $pins $hold_count $other_text]
}
if {$srams == 0} {
  puts "FAIL no SRAM in $::env(SRAM_HOLD_DEF)"
  exit 1
}
puts $channel [format "hold buffers before SRAM inputs: %d" $all_hold]
close $channel
puts "report written: $report"
