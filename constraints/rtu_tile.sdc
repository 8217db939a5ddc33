set core_period 941.176
source constraints/rtu_tile_common.sdc

# scan shift is timed in its own mode, so the scan muxes and clock gate test pins are held off here
set_case_analysis 0 [get_ports scan_en]

# operand bus, result collection and scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set operands [get_ports {op_* rst_sync scan_in*}]
set_input_delay {*}$outside -max 450 $operands
set_input_delay {*}$outside -min 20 $operands
set results [get_ports {res_* scan_out*}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 20 $results
