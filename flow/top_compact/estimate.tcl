# wires of the placed top as the placer estimates them, at the slow corner, for flat timing with the routed tiles
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $::env(ESTIMATE_PARASITICS)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_PARASITICS)/SS.spef
