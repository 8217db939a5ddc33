source flow/spare/spares.tcl
source flow/tile/scan.tcl
