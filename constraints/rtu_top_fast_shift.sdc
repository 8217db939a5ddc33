# shift mode of the 1.125 GHz top: both clocks at 10 ns
# The body is shared with release 1.0; the crossings keep the bound of the func core period (ps).
set func_period 888.889
source constraints/rtu_top_shift_common.sdc
