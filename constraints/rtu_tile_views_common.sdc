create_clock -name core_clk -period $core_period [get_ports clk]

# The timing views carry no set_driving_cell, set_load, uncertainty or derate. The top times the tile's
# ports with its own drivers, loads and margins, and a driving cell here would be counted into every arc.
# scan_en is left free, so the views keep the scan arcs for the top's shift mode.
