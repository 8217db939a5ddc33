# shift mode of the 1.125 GHz tile: core_clk at 10 ns, as in release 1.0, whose shift constraints it reads
source constraints/rtu_tile_shift.sdc
