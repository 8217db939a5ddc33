# func mode of the top of release 1.0 and 1.1: core_clk at 1.0625 GHz
# The body is shared with the 1.125 GHz grade and takes the clock and every bound derived from it from core_period (ps).
set core_period 941.176
source constraints/rtu_top_common.sdc
