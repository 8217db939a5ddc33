# func mode of the 1.125 GHz tile: core_clk at 888.889 ps
# The body is shared with release 1.0 and takes the clock from core_period (ps).
set core_period 888.889
source constraints/rtu_tile_common.sdc

# scan shift is timed in its own mode, so the scan muxes and clock gate test pins are held off here
set_case_analysis 0 [get_ports scan_en]

# operand bus, result collection and scan ports
# The budgets of the 1.125 GHz grade are derived in the specification (Speed grade 1.125 GHz, Tile port
# budgets). The minimum input budgets are those of release 1.0, which lie under the earliest arrivals that flat
# timing of the routed top finds at the tile's pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set operands [get_ports {op_* rst_sync}]
set_input_delay {*}$outside -max 450 $operands
set_input_delay {*}$outside -min 5 $operands
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set results [get_ports {res_* scan_out*}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 20 $results
