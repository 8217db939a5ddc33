# timing views of the tile of release 1.0
set core_period 941.176
source constraints/rtu_tile_views_common.sdc
