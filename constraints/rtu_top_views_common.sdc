create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# The timing views carry no set_driving_cell, set_load, uncertainty or derate. The integrator times the macro's
# ports with its own drivers, loads and margins, and a driving cell here would be counted into every arc.
# scan_en is left free, so the views keep the scan arcs for the shift mode.
# No port's path reaches an SRAM, so the SRAMs' derate of the mode constraints would change no arc and is left out.
