# flow settings of the spare tile up to global placement: those of release 1.0, then the spare base's own
include flow/tile/config.mk
include flow/tile_spare/settings.mk
