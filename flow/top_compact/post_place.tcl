# spare clusters by the rules of release 1.3, the operand taps at the channels' mouths, then the scan chains of
# release 1.0
source flow/spare/spares.tcl
source flow/top_compact/operand_tap_sites.tcl
source flow/top/scan.tcl
