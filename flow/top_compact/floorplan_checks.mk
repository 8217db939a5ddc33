# floorplan of the compact top: two columns of tiles, channels, SRAM column, pin edges, layers and keep-outs
COMPACT_MEMORIES := fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
COMPACT_MACRO_LEFS = $(foreach memory,$(COMPACT_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) \
                     $(TOP_COMPACT_TILE_LEF)
COMPACT_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
COMPACT_FLOORPLAN_CHECK = $(PYTHON) checks/check_top_floorplan.py --columns 2 \
                          $(addprefix --lef ,$(COMPACT_MACRO_LEFS) $(COMPACT_CELL_LEFS))

# The placed DEF is global placement, before legalization, so its cells may still lie in a keep-out. Pass
# COMPACT_CHECK_DEF=$(TOP_COMPACT_BUILD)/cts.def for the first legalized placement.
COMPACT_CHECK_DEF ?= $(TOP_COMPACT_BUILD)/place.def
COMPACT_BAD := build/checks/compact_bad_floorplans

.PHONY: floorplan-checks-compact floorplan-check-compact-final floorplan-check-compact-bad

floorplan-checks-compact:
	$(COMPACT_FLOORPLAN_CHECK) --config flow/top_compact/config.mk --def $(COMPACT_CHECK_DEF)

floorplan-check-compact-final:
	$(COMPACT_FLOORPLAN_CHECK) --config flow/top_compact/backend.mk --def $(TOP_COMPACT_BUILD)/final.def

# Copies of the DEF with one floorplan fault each. The check must fail on every copy with a FAIL line of the
# expected kind that it does not print for the DEF itself, so that a fault already in the DEF proves nothing.
floorplan-check-compact-bad:
	rm -rf $(COMPACT_BAD)
	$(PYTHON) checks/compact_bad_floorplans.py $(COMPACT_CHECK_DEF) $(addprefix --lef ,$(COMPACT_MACRO_LEFS)) \
	  --out $(COMPACT_BAD)
	test $$(wc -l < $(COMPACT_BAD)/cases.txt) -ge 8
	$(COMPACT_FLOORPLAN_CHECK) --config flow/top_compact/config.mk --def $(COMPACT_CHECK_DEF) \
	  > $(COMPACT_BAD)/base.log || true
	grep -qx 'top floorplan: \(PASS\|FAIL\)' $(COMPACT_BAD)/base.log
	@echo "base: $$(tail -n 1 $(COMPACT_BAD)/base.log) with $$(grep -c '^FAIL' $(COMPACT_BAD)/base.log) FAIL lines"
	@status=0; \
	while read -r name expected; do \
	  if $(COMPACT_FLOORPLAN_CHECK) --config flow/top_compact/config.mk --def $(COMPACT_BAD)/$$name.def \
	       > $(COMPACT_BAD)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad DEF"; status=1; \
	  elif found=$$(grep -xvF -f $(COMPACT_BAD)/base.log $(COMPACT_BAD)/$$name.log | grep -F -m 1 "FAIL $$expected"); then \
	    echo "$$name: $$found"; \
	  else \
	    echo "$$name: the check failed without a new line 'FAIL $$expected'"; status=1; \
	  fi; \
	done < $(COMPACT_BAD)/cases.txt; \
	exit $$status
