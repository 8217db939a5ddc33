source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a thin layer's value. The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# The platform gives the M8 and M9 straps no resistance, which stops the drop analysis of the final report.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
