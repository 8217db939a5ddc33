# Settings of the 1.125 GHz top, read after those of release 1.0 (flow/top/config.mk and backend.mk), which they
# override. Only the rules of the fast top read this file.

# sources of the fast grade
export SYNTH_NETLIST_FILES = build/rtu_top_fast/synth.v
export SDC_FILE = constraints/rtu_top_fast.sdc
export TOP_SDC_FILE = constraints/rtu_top_fast.sdc
