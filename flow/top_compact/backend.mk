# flow settings of the compact top from detailed placement on: those of release 1.0, then the compact top's own
include flow/top/backend.mk
include flow/top_compact/settings.mk
