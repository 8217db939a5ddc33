# shift mode of the top of release 1.0 and 1.1: both clocks at 10 ns
# The body is shared with the 1.125 GHz grade; the crossings keep the bound of the func core period (ps).
set func_period 941.176
source constraints/rtu_top_shift_common.sdc
