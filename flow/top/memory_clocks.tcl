# take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that
# launch into them. They are hung on the register tree once it is built, in post_cts.tcl.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake} [$master getName]]} {
    continue
  }
  foreach name {clk rclk wclk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      $pin disconnect
      incr count
    }
  }
}
puts "SRAM clock pins taken off the clock net: $count"
