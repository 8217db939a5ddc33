# clock periods as the timer holds them, against those locked for the level and mode
# Returns the period of core_clk in ps, or ends the session when a locked clock is missing or has another period.
proc check_locked_period {limits mode sdc} {
  set timed {}
  set core {}
  foreach clock [all_clocks] {
    set period [expr {[$clock period] * 1e12}]
    lappend timed --timed [get_name $clock]=$period
    if {[get_name $clock] eq "core_clk"} {
      set core $period
    }
  }
  if {[catch {exec python3 checks/locked_period.py $limits --mode $mode --sdc $sdc {*}$timed} verdict]} {
    set lines [lsearch -all -inline -regexp [split $verdict \n] {^(PASS|FAIL)}]
    puts [join [expr {[llength $lines] ? $lines : [list "FAIL periods not checked: $verdict"]}] \n]
    exit 1
  }
  puts $verdict
  return $core
}
