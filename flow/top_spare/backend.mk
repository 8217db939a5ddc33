# flow settings of the spare top from detailed placement on: those of release 1.0, then the spare base's own
include flow/top/backend.mk
include flow/top_spare/settings.mk
