# own check of the spare cells in the DEF of each spare level
# The DEF is read as it stands and is no prerequisite, so that the check never starts a layout run. The library
# LEFs of all three thresholds are read, so that a cell swapped to another threshold still has its pins.
# SPARE_USED names the spares that an ECO has taken (NAME,NAME...), which may then be connected.
SPARE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_TILE_DEF ?= $(TILE_SPARE_BUILD)/final.def
SPARE_TOP_DEF ?= $(TOP_SPARE_BUILD)/final.def
SPARE_TOP_SETTINGS ?= flow/top_spare/settings.mk
SPARE_TOP_SPARES ?= $(TOP_SPARE_BUILD)/spares.txt
SPARE_TOP_TILE_LEF ?= $(TILE_SPARE_LEF)
SPARE_PCLK_CHAIN ?= 19
SPARE_USED ?=
SPARE_TOP_LOG ?=
SPARE_USED_OPTION = $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_BAD := build/checks/spare_bad
SPARE_CHECK = $(PYTHON) checks/spare_check.py $(addprefix --lef ,$(SPARE_LEFS))
SPARE_CHECK_TILE = $(SPARE_CHECK) --settings flow/tile_spare/settings.mk --spares $(TILE_SPARE_BUILD)/spares.txt

.PHONY: spare-check-tile spare-check-top spare-check-bad

spare-check-tile:
	mkdir -p build/checks
	set -o pipefail; $(SPARE_CHECK_TILE) $(SPARE_USED_OPTION) $(SPARE_TILE_DEF) | tee build/checks/spare_check_tile.log

# the memories and the spare tile are macros of the top, and the flops of the bridge's clusters are on chain 19,
# the chain of the pclk domain; the compact top gives its own settings, spares and tile abstract
spare-check-top:
	mkdir -p build/checks
	set -o pipefail; $(SPARE_CHECK) $(SPARE_USED_OPTION) --settings $(SPARE_TOP_SETTINGS) --spares $(SPARE_TOP_SPARES) \
	  $(addprefix --lef ,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef) $(SPARE_TOP_TILE_LEF)) --pclk-chain $(SPARE_PCLK_CHAIN) \
	  $(SPARE_TOP_DEF) | tee build/checks/spare_check_top$(SPARE_TOP_LOG).log

# copies of the tile DEF with one spare fault each, every one of which the check must fail on that fault
spare-check-bad:
	rm -rf $(SPARE_BAD)
	$(PYTHON) checks/spare_bad_defs.py $(SPARE_TILE_DEF) --out $(SPARE_BAD)
	test $$(wc -l < $(SPARE_BAD)/cases.txt) -ge 4
	status=0; \
	while read -r name expected; do \
	  if $(SPARE_CHECK_TILE) $(SPARE_BAD)/$$name.def > $(SPARE_BAD)/$$name.log; then \
	    echo "$$name: the check passed a bad DEF"; status=1; \
	  elif grep -qF "FAULT $$expected" $(SPARE_BAD)/$$name.log; then \
	    echo "$$name: $$(tail -n 1 $(SPARE_BAD)/$$name.log), found $$(grep -F -m 1 "FAULT $$expected" $(SPARE_BAD)/$$name.log)"; \
	  else \
	    echo "$$name: the check failed without the fault '$$expected'"; status=1; \
	  fi; \
	done < $(SPARE_BAD)/cases.txt; \
	exit $$status
