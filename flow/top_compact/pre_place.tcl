# operand bus registers and taps, and the result bus registers, before global placement
source flow/top_compact/operand_sites.tcl
source flow/top_compact/operand_taps.tcl
source flow/top_compact/bus_blocks.tcl
