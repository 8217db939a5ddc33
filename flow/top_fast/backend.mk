# flow settings of the 1.125 GHz top from detailed placement on: those of release 1.0, then the grade's own
include flow/top/backend.mk
include flow/top_fast/settings.mk
