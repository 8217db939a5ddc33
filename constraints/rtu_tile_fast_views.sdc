# timing views of the 1.125 GHz tile
set core_period 888.889
source constraints/rtu_tile_views_common.sdc
