source flow/spare/spares.tcl
source flow/top/scan.tcl
