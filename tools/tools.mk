SYNTHESIS_EXE := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)
SIMULATOR_EXE := $(shell command -v poppy)
EQUIVALENCE_EXE := $(shell command -v eqcheck)

# synthesis of one block: top, SDC, output folder, sources
synthesize = $(SYNTHESIS_EXE) --run-record $(3)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; exit 1)

# a layout database as DEF: database, DEF
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

# the layout flow runs on laypnr
LAYOUT_FLOW_TOOL = OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_TOOL_SETTINGS=$(abspath tools/layout_settings.tcl)

# tree options for the tile
# laypnr's tree builder bounds skew (ps) only with its own -max_skew. CTS_ARGS replaces every tree option of
# the flow, so the cells are named here too.
TILE_TREE_OPTIONS = CTS_ARGS='-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 25'

# the four programs, each found and answering --version, for the prerequisites of make signoff
.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null && $$tool --version > /dev/null 2>&1 || { echo "missing tool: $$tool (tools/README.rst)"; missing=1; }; \
	done; \
	test $$missing -eq 0
