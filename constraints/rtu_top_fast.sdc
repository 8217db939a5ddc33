# func mode of the 1.125 GHz top: core_clk at 888.889 ps
# The body is shared with release 1.0 and takes the clock and every bound derived from it from core_period (ps).
set core_period 888.889
source constraints/rtu_top_common.sdc
