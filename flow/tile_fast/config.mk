# flow settings of the 1.125 GHz tile up to global placement: those of release 1.0, then the grade's own
include flow/tile/config.mk
include flow/tile_fast/settings.mk
