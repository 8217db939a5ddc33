# flow settings of the 1.125 GHz top up to global placement: those of release 1.0, then the grade's own
include flow/top/config.mk
include flow/top_fast/settings.mk
