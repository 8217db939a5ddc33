source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. Clock nets are routed on M4 to M6, nearer M5's 19 ohm/um.
set_wire_rc -clock -layer M5
