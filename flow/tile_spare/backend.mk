# flow settings of the spare tile from detailed placement on: those of release 1.0, then the spare base's own
include flow/tile/backend.mk
include flow/tile_spare/settings.mk
