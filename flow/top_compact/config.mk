# flow settings of the compact top up to global placement: those of release 1.0, then the compact top's own
include flow/top/config.mk
include flow/top_compact/settings.mk
