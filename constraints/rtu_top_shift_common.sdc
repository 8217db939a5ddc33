create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# capture runs at the functional clock and is timed by the func mode
set_case_analysis 1 [get_ports scan_en]

# neighbours at the edges
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical Liberty only, so their own delays carry 10% early and late in place of 5%.
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# functional ports keep their func budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" {ray_* tri_* req_*}]
set west_outputs [get_ports {ray_ready tri_ready req_ready}]
set_input_delay {*}$core_outside -max 380 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 380 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

set east_inputs [get_ports tmax_*]
set east_outputs [get_ports hit_*]
set_input_delay {*}$core_outside -max 470 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 470 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chains 0 to 18 shift on core_clk and chain 19 on apb_clk. The tile chains run port to tile pin with no top register, so the ports keep 2 ns each and leave the tiles their own 4 ns.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[19]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# rst_n only reaches the first flop of its own synchronizer, so it is bounded instead of being timed against a clock.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
# Assertion and release are both sampled by the synchronizer, which has no hold requirement against the pin.
set_false_path -hold -from [get_ports rst_n]
# presetn only reaches the first flop of the apb reset synchronizer, bounded like rst_n.
set_max_delay $func_period -ignore_clock_latency -from [get_ports presetn]
# presetn is sampled by its synchronizer, so there is no hold requirement against the pin.
set_false_path -hold -from [get_ports presetn]

# apb bridge crossings
# The bridge crossings keep their func bound, because held registers are qualified by a two-flop synchronized level in both modes.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The apb_clk to core_clk crossing has no phase relation, so hold cannot be defined on it.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Read data, response and the acknowledge level cross back under the same bound.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The core_clk to apb_clk crossing has no phase relation, so hold cannot be defined on it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
