# flow settings of the 1.125 GHz tile from detailed placement on: those of release 1.0, then the grade's own
include flow/tile/backend.mk
include flow/tile_fast/settings.mk
