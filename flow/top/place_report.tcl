foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_top_slow.rpt
report_tns > $report
report_wns >> $report
report_worst_slack >> $report
report_worst_slack -min >> $report

# operand bus and tile reset into the tiles, result gathering out of them, then the rest
set fields {slew cap fanout}
report_checks -path_delay max -through [get_pins u_tile_*/op_*] -group_path_count 2 -fields $fields >> $report
report_checks -path_delay max -through [get_pins u_tile_*/rst_sync] -group_path_count 1 -fields $fields >> $report
report_checks -path_delay max -through [get_pins u_tile_*/res_*] -group_path_count 2 -fields $fields >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields $fields >> $report
