foreach name {CLOCK_TREE_DATABASE CLOCK_TREE_SDC CLOCK_TREE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock tree: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_TREE_CORNER)

# one corner, as sign-off times it
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_TREE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a built tree
# The clock port must drive a root buffer, not the registers themselves.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set root_loads [llength [$clock_net getITerms]]
if {$root_loads > 8} {
  puts "clock tree: clk drives $root_loads pins directly, no tree is built"
  exit 1
}

# latency of every flop
# Clock gates are no sinks. Port registers are the in_ and out_ words, which the port budgets count from.
set latencies {}
set port_latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    puts "clock tree: $name has no clock arrival"
    exit 1
  }
  lappend latencies $arrival
  if {[regexp {^(in|out)_\w+_reg} $name]} {
    lappend port_latencies $arrival
  }
}
if {![llength $latencies] || ![llength $port_latencies]} {
  puts "clock tree: no registers on core_clk"
  exit 1
}

set count [llength $latencies]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
set port_spread [tcl::mathfunc::max {*}[lmap latency $port_latencies {expr {abs($latency - $mean)}}]]

puts [format "clock tree %s: %d flops, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $corner $count $earliest $latest $mean [expr {$latest - $earliest}]]
puts [format "clock tree %s: %d port registers, at most %.1f ps from the mean" \
  $corner [llength $port_latencies] $port_spread]
report_clock_skew
