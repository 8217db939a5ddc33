# flow settings of the spare top up to global placement: those of release 1.0, then the spare base's own
include flow/top/config.mk
include flow/top_spare/settings.mk
