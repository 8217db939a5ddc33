# timing views of the top of release 1.0 and 1.1
set core_period 941.176
source constraints/rtu_top_views_common.sdc
