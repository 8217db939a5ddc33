# port budgets from the built tree
# The SDC is read again so that its port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
