lassign $argv top sdc out tile_lib
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# slow corner, LVT first: it gives the units, the flops and the clock gates
foreach vt {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]
}

# the SRAMs and the hardened tile are black boxes, read after the cells so that these set the units
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $tile_lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the layout swaps for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# SLVT costs a third more than LVT here, so it goes only on paths that need it
set_layout_estimate -figures {leak_price 0.33}

# registers stay as written, so that the layout scripts and the equivalence check find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 50 -group_path_count 50 -format end > $out/synth_ends.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat $out/synth.v

# own cells of the top, without the tiles and SRAMs
set total 0
set fast 0
set flops 0
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} {
    incr macros
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr fast
  }
  if {[string match DFF* $name]} {
    incr flops
  }
}
set report [open $out/synth_vt.txt w]
puts $report "macros $macros"
puts $report "cells $total"
puts $report "flops $flops"
puts $report "slvt $fast"
puts $report [format "slvt_percent %.1f" [expr {100.0 * $fast / $total}]]
close $report
