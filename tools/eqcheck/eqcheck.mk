TILE_EQUIVALENCE := $(TILE_BUILD)/eqcheck
EQUIVALENCE_BUDGET ?= 1800
prove_tile = python3 tools/eqcheck/prove.py --budget $(EQUIVALENCE_BUDGET) --threads 4 --stages $(TILE_BUILD)/stages

.PHONY: tile-eqcheck tile-eqcheck-synth tile-eqcheck-place
tile-eqcheck: tile-eqcheck-synth tile-eqcheck-place

tile-eqcheck-synth: $(TILE_BUILD)/synth.v
	$(prove_tile) --netlist $< --work $(TILE_EQUIVALENCE)/synth $(TILE_RTL)

# The placed netlist holds scan flops and stitched chains, so it is proved in functional mode with
# scan_en held low and scan_out left out on both sides.
tile-eqcheck-place: $(TILE_BUILD)/place.odb
	$(prove_tile) --scan --netlist $< --work $(TILE_EQUIVALENCE)/place $(TILE_RTL)
