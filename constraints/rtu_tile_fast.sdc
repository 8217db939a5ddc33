# func mode of the 1.125 GHz tile: core_clk at 888.889 ps
# The body is shared with release 1.0 and takes the clock from core_period (ps).
set core_period 888.889
source constraints/rtu_tile_common.sdc

# scan shift is timed in its own mode, so the scan muxes and clock gate test pins are held off here
set_case_analysis 0 [get_ports scan_en]

# operand bus, result collection and scan ports
# The operand budget follows the latest operand bit that flat timing of the routed fast top finds at a tile's
# first cells, 593 ps after the tiles' mean clock at the slow corner (specification, Speed grade 1.125 GHz).
# The other budgets and every minimum are those of release 1.0, which the same run confirms.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set operands [get_ports op_*]
set_input_delay {*}$outside -max 620 $operands
set_input_delay {*}$outside -min 5 $operands
set_input_delay {*}$outside -max 450 [get_ports rst_sync]
set_input_delay {*}$outside -min 5 [get_ports rst_sync]
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set results [get_ports {res_* scan_out*}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 20 $results
