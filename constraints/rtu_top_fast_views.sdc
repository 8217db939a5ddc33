# timing views of the 1.125 GHz top
set core_period 888.889
source constraints/rtu_top_views_common.sdc
