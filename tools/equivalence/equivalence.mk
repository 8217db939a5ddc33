TILE_EQUIVALENCE := $(TILE_BUILD)/eqcheck
EQUIVALENCE_BUDGET ?= 1800
prove_tile = python3 tools/equivalence/prove.py --budget $(EQUIVALENCE_BUDGET) --threads 4 --stages $(TILE_BUILD)/stages

.PHONY: tile-equivalence tile-equivalence-synth tile-equivalence-place
tile-equivalence: tile-equivalence-synth tile-equivalence-place

tile-equivalence-synth: $(TILE_BUILD)/synth.v
	$(prove_tile) --netlist $< --work $(TILE_EQUIVALENCE)/synth $(TILE_RTL)

# The placed netlist holds scan flops and stitched chains, so it is proved in functional mode with
# scan_en held low and scan_out left out on both sides.
tile-equivalence-place: $(TILE_BUILD)/place.odb
	$(prove_tile) --scan --netlist $< --work $(TILE_EQUIVALENCE)/place $(TILE_RTL)

TOP_EQUIVALENCE := $(CHECK_TOP_BUILD)/eqcheck
TOP_MEMORY_LIBS := $(foreach memory,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# The tiles are proved at their own level and the SRAMs have no logic here, so both are compared at their pins.
# The tile sources only declare the box. The routed top holds chains 16 to 19, so scan_en is held low and
# scan_out is left out on both sides, which covers the multicycle that the top's SDC puts on the scan ports.
# CHECK_TOP selects the top: 1.0's against rtl/, or the top of 1.1 after its ECO against the patched copies.
.PHONY: top-equivalence
top-equivalence: $(CHECK_TOP_BUILD)/final.gds $(CHECK_SOURCES_MADE)
	python3 tools/equivalence/prove.py --top rtu_top --blackbox rtu_tile $(addprefix --macro-lib ,$(TOP_MEMORY_LIBS)) \
		--scan --budget $(EQUIVALENCE_BUDGET) --threads 4 --netlist $(CHECK_TOP_BUILD)/final.v --work $(TOP_EQUIVALENCE)/final \
		$(CHECK_TOP_RTL) $(CHECK_TILE_RTL)
