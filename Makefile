SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/top.mk
include flow/tile/tile.mk
include flow/tile_fast/tile_fast.mk
include flow/tile_spare/tile_spare.mk
include flow/top/top.mk
include eco/eco.mk
include eco/fast.mk
include flow/top_fast/top_fast.mk
include flow/top_spare/top_spare.mk
include eco/metal.mk
include flow/top_compact/top_compact.mk
include flow/top_compact/floorplan_checks.mk
include eco/compact.mk
include flow/spare/spare_check.mk
include flow/checks.mk
include tools/equivalence/equivalence.mk
include flow/handoff.mk
include eco/bench.mk

.PHONY: all test cases bench mutants mutants-tile mutants-top early tile-place-check tile-early-views tile-floorplan-check floorplan-check ci signoff own-checks own-checks-cull \
        prerequisites cell-accounting top-utilization hold-paths pictures clean-build

all: tile-final tile-views top-final

# model, vectors and schedule
test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_fma_vectors.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) tb/unit/gen_tile_vectors.py

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) run signoff/rtu_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_rtu_tile
	$(SIGNOFF) run signoff/rtu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_rtu_top

mutants: mutants-tile mutants-top

mutants-tile:
	$(SIGNOFF) run signoff/rtu_tile.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff/mutants_rtu_tile

mutants-top:
	$(SIGNOFF) run signoff/rtu_top.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff/mutants_rtu_top

# unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies
tile-place-check: $(TILE_BUILD)/place.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/tile/place_checks.tcl) CORNERS=slow RUN_LOG_NAME_STEM=3_place_checks > $(TILE_BUILD)/place_checks.log 2>&1
	! grep -E 'STA-0366|not found|unconstrained endpoints|missing set_|PLACE CHECK FAIL' $(TILE_BUILD)/place_checks.log
	grep -q '^PLACE CHECK PASS' $(TILE_BUILD)/place_checks.log

# views of the placed tile, so that the top can be synthesized and held to its constraints before the tile is routed
TILE_EARLY_VIEWS := $(TILE_BUILD)/early_views
TOP_EARLY_VIEWS := TILE_LEF=$(TILE_EARLY_VIEWS)/rtu_tile.lef TILE_SLOW_LIB=$(TILE_EARLY_VIEWS)/rtu_tile_slow.lib \
                   TILE_FAST_LIB=$(TILE_EARLY_VIEWS)/rtu_tile_fast.lib
tile-early-views: $(TILE_BUILD)/place.odb
	mkdir -p $(TILE_EARLY_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/tile/early_views.tcl) VIEW_CORNER=$$corner VIEW_FOLDER=$(abspath $(TILE_EARLY_VIEWS)) \
	    RUN_LOG_NAME_STEM=3_early_views_$$corner > $(TILE_EARLY_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	test -s $(TILE_EARLY_VIEWS)/rtu_tile.lef -a -s $(TILE_EARLY_VIEWS)/rtu_tile_slow.lib -a -s $(TILE_EARLY_VIEWS)/rtu_tile_typical.lib -a -s $(TILE_EARLY_VIEWS)/rtu_tile_fast.lib

# constraints and taps before routing; the top is synthesized against the placed tile's views
early: tile-place tile-early-views
	$(SIGNOFF) run signoff/rtu_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_BUILD)/place.def
	$(MAKE) --no-print-directory top-synth $(TOP_EARLY_VIEWS)
	$(SIGNOFF) run signoff/rtu_top.toml -j $(SIGNOFF_CORES) -D tile_views=$(TILE_EARLY_VIEWS) --early $(TOP_BUILD)/synth.v

tile-floorplan-check: tile-place
	$(PYTHON) checks/check_floorplan.py $(TILE_BUILD)/place.def --config flow/tile/config.mk
	$(PYTHON) checks/check_slvt.py $(TILE_BUILD)/place.def

floorplan-check: tile-floorplan-check tile-early-views
	$(MAKE) --no-print-directory top-place top-check $(TOP_EARLY_VIEWS)

# The top's draw runs on the sources of release 1.1, whose testbench keeps every case of 1.0, because both
# top draws do not fit in CI's 20 minutes; make signoff runs both.
CI_STEPS := test bench cull-bench fast-bench metal-bench compact-bench mutants-tile cull-mutants tile-place tile-place-check tile-equivalence early \
            fast-early floorplan-check
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# what make signoff and the own checks call, so that a missing one stops the run in its first seconds
PREREQUISITE_COMMANDS = $(SIGNOFF) openroad sta klayout verilator $(MAKE) patch sha256sum git z3 $(PYTHON)
PREREQUISITE_MODULES := pytest
prerequisites:
	@missing=0; \
	$(MAKE) --no-print-directory tools-check || missing=1; \
	if [ -z "$(FLOW_HOME)" ] || [ ! -f "$(FLOW_HOME)/Makefile" ] || [ ! -d "$(FLOW_HOME)/platforms/asap7" ]; then \
	  echo "missing: OpenROAD-flow-scripts with its asap7 platform in FLOW_HOME ($(or $(FLOW_HOME),not set))"; missing=1; \
	fi; \
	for command in $(PREREQUISITE_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; missing=1; }; \
	done; \
	for module in $(PREREQUISITE_MODULES); do \
	  $(PYTHON) -c "import $$module" 2> /dev/null || { echo "missing Python module: $$module in $(PYTHON)"; missing=1; }; \
	done; \
	$(KLAYOUT_PYTHON) -c "import klayout.db" 2> /dev/null || { echo "missing Python module: klayout in $(KLAYOUT_PYTHON)"; missing=1; }; \
	if [ $$missing -ne 0 ]; then echo "prerequisites of make signoff missing, see Installing in README.md"; exit 1; fi
	@echo "prerequisites of make signoff found"

# every level from the sources to GDS and its full sign-off, then the project's own checks on every top
# The layouts of release 1.0 come first, because every later configuration keeps their outline, pins and places.
# Three chains follow, two at a time and the longest first: the spare base of release 1.3 with its metal-only
# change and the compact top of release 1.4, which reads the spare tile and the synthesis of the metal-only
# change, then releases 1.0 and 1.1, and the 1.125 GHz grade. Each layout keeps its own thread count, so it repeats
# exactly beside the others.
# Inside a chain every make runs one job at a time: the flow's steps (do-1_synth do-floorplan, say) are ordered
# only by the command line, and a parallel make started the floorplan before synthesis had ended.
SIGNOFF_CHAINS := signoff-spare signoff-base signoff-fast
.PHONY: $(SIGNOFF_CHAINS)
signoff:
	$(MAKE) --no-print-directory prerequisites
	$(MAKE) --no-print-directory cull-sources fast-sources metal-sources compact-sources
	$(MAKE) --no-print-directory tile-final tile-views top-final
	$(MAKE) --no-print-directory -j 2 $(SIGNOFF_CHAINS)

signoff-base:
	$(SIGNOFF) run signoff/rtu_tile.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/rtu_top.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 cull-final cull-repair-check
	$(SIGNOFF) run signoff/rtu_top_cull.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 own-checks own-checks-cull

signoff-fast:
	$(MAKE) --no-print-directory -j 1 tile-fast-final tile-fast-views
	$(SIGNOFF) run signoff/rtu_tile_fast.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 top-fast-final
	$(SIGNOFF) run signoff/rtu_top_fast.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 own-checks-fast

signoff-spare:
	$(MAKE) --no-print-directory -j 1 tile-spare-final tile-spare-views
	$(SIGNOFF) run signoff/rtu_tile_spare.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 top-spare-final
	$(SIGNOFF) run signoff/rtu_top_spare.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 metal-synth metal-final
	$(SIGNOFF) run signoff/rtu_top_metal.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 own-checks-spare own-checks-metal
	$(MAKE) --no-print-directory -j 1 top-compact-final compact-synth
	$(SIGNOFF) run signoff/rtu_top_compact.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j 1 own-checks-compact

own-checks: prerequisites
	$(PYTHON) -m pytest -q tests
	$(PYTHON) checks/check_floorplan.py $(TILE_BUILD)/place.def --config flow/tile/config.mk
	$(PYTHON) checks/check_datapath_sites.py $(TILE_BUILD)/datapath_sites.txt $(TILE_BUILD)/final.def
	$(PYTHON) checks/check_slvt.py $(TILE_BUILD)/final.def
	$(PYTHON) checks/check_slvt.py $(TOP_BUILD)/final.def
	$(MAKE) --no-print-directory top-check
	bash checks/check_xprop.sh
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory top-equivalence

# placed cells by class, from synthesis to the routed layout
cell-accounting:
	$(PYTHON) checks/cell_accounting.py $(TILE_BUILD)/synth.v $(TILE_BUILD)/place.def $(TILE_BUILD)/final.def \
	  --netlist $(TILE_BUILD)/synth.v
	$(PYTHON) checks/cell_accounting.py $(TOP_BUILD)/synth.v $(TOP_BUILD)/place.def $(TOP_BUILD)/final.def \
	  --netlist $(TOP_BUILD)/synth.v --lef $(TILE_LEF)
	$(PYTHON) checks/cell_accounting.py $(TILE_SPARE_BUILD)/synth.v $(TILE_SPARE_BUILD)/place.def $(TILE_SPARE_BUILD)/final.def \
	  --netlist $(TILE_SPARE_BUILD)/synth.v
	$(PYTHON) checks/cell_accounting.py $(TOP_SPARE_BUILD)/synth.v $(TOP_SPARE_BUILD)/place.def $(TOP_SPARE_BUILD)/final.def \
	  --netlist $(TOP_SPARE_BUILD)/synth.v --lef $(TILE_SPARE_LEF)
	$(PYTHON) checks/cell_accounting.py $(METAL_BUILD)/synth.v $(TOP_COMPACT_BUILD)/place.def $(TOP_COMPACT_BUILD)/final.def \
	  --netlist $(METAL_BUILD)/synth.v --lef $(TOP_COMPACT_TILE_LEF)

# utilization of the tops by cells and macros over the core: release 1.0, the spare top of 1.3 and the compact top
# of 1.4
top-utilization:
	$(PYTHON) checks/cell_accounting.py $(TOP_BUILD)/final.def $(TOP_SPARE_BUILD)/final.def $(TOP_COMPACT_BUILD)/final.def \
	  --lef $(TILE_LEF) | grep -E 'utilization|not placed'

# where the hold buffers of each routed layout lead
hold-paths:
	mkdir -p $(CHECKS_BUILD)
	MACRO_LEFS= DEF_FILE=$(TILE_BUILD)/final.def openroad -exit -threads 1 checks/hold_buffer_paths.tcl \
	  > $(CHECKS_BUILD)/hold_paths_tile.log 2>&1
	grep -E '^( +[0-9]|hold|FAIL)' $(CHECKS_BUILD)/hold_paths_tile.log
	MACRO_LEFS='$(CHECK_MACRO_LEFS)' DEF_FILE=$(TOP_BUILD)/final.def openroad -exit -threads 1 \
	  checks/hold_buffer_paths.tcl > $(CHECKS_BUILD)/hold_paths_top.log 2>&1
	grep -E '^( +[0-9]|hold|FAIL)' $(CHECKS_BUILD)/hold_paths_top.log

# Why the compact top of 1.4 takes more hold buffers than the tops of 1.0 and 1.3: where the buffers of the
# routed tops lead after the clock tree (cts), after routing (route) and after the ECO stage (final), with inverters passed; and for each SRAM, the skew
# between its clock and the registers that launch into it at FF, their distance, and its hold buffers. Reads the
# signed-off layouts and parasitics, so each top's sign-off comes first. A report, not a check.
HOLD_CAUSE_TOPS := rtu_top:$(TOP_BUILD):$(TILE_LEF):$(TILE_VIEWS)/rtu_tile_fast.lib \
  rtu_top_spare:$(TOP_SPARE_BUILD):$(CHECK_SPARE_TILE_LEF):$(TILE_SPARE_VIEWS)/rtu_tile_fast.lib \
  rtu_top_compact:$(TOP_COMPACT_BUILD):$(TOP_COMPACT_TILE_LEF):$(TILE_SPARE_VIEWS)/rtu_tile_fast.lib
.PHONY: hold-causes
hold-causes:
	mkdir -p $(CHECKS_BUILD)
	set -e; for entry in $(HOLD_CAUSE_TOPS); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  for stage in cts route final; do \
	    HOLD_PATHS_INVERTERS=1 MACRO_LEFS="$(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $$3" \
	      DEF_FILE=$$2/$$stage.def openroad -exit -threads 1 checks/hold_buffer_paths.tcl \
	      > $(CHECKS_BUILD)/hold_causes_$$1_$$stage.log 2>&1 || { tail -5 $(CHECKS_BUILD)/hold_causes_$$1_$$stage.log; exit 1; }; \
	    grep -E '^( +[0-9]|hold|FAIL)' $(CHECKS_BUILD)/hold_causes_$$1_$$stage.log; \
	  done; \
	  SRAM_HOLD_DEF=build/signoff/$$1/layout/final.def SRAM_HOLD_SPEF=build/signoff/$$1/parasitics/FF.spef \
	    SRAM_HOLD_SDC=constraints/rtu_top.sdc SRAM_HOLD_LIMITS=signoff/$$1.limits.toml SRAM_HOLD_TILE_LEF=$$3 \
	    SRAM_HOLD_TILE_LIB=$$4 SRAM_HOLD_REPORT=$(CHECKS_BUILD)/sram_input_hold_$$1.rpt \
	    openroad -no_init -no_splash -threads 1 -exit checks/sram_input_hold.tcl \
	    > $(CHECKS_BUILD)/sram_input_hold_$$1.log 2>&1 || { tail -5 $(CHECKS_BUILD)/sram_input_hold_$$1.log; exit 1; }; \
	  grep -q '^report written' $(CHECKS_BUILD)/sram_input_hold_$$1.log || { tail -5 $(CHECKS_BUILD)/sram_input_hold_$$1.log; exit 1; }; \
	  cat $(CHECKS_BUILD)/sram_input_hold_$$1.rpt; \
	done

# pictures for the documents, from the layouts as they stand
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
pictures:
	$(KLAYOUT_PYTHON) flow/pictures.py top $(TOP_BUILD)/final.def doc/images/rtu_top.png --lef $(TILE_LEF)
	$(KLAYOUT_PYTHON) flow/pictures.py tile $(TILE_BUILD)/place.def doc/images/rtu_tile_place.png
	$(KLAYOUT_PYTHON) flow/pictures.py top $(TOP_FAST_BUILD)/final.def doc/images/rtu_top_fast.png --lef $(TILE_FAST_LEF)
	$(KLAYOUT_PYTHON) flow/pictures.py tile $(TILE_FAST_BUILD)/place.def doc/images/rtu_tile_fast_place.png
	$(KLAYOUT_PYTHON) flow/pictures.py top $(TOP_SPARE_BUILD)/final.def doc/images/rtu_top_spare.png --lef $(TILE_SPARE_LEF) --spares
	# the compact top at the scale of the 1.0 top's picture (about 2.23 pixels per um)
	$(KLAYOUT_PYTHON) flow/pictures.py top $(TOP_COMPACT_BUILD)/final.def doc/images/rtu_top_compact.png --lef $(TOP_COMPACT_TILE_LEF) --spares \
	  --width 834

clean-build:
	rm -rf build/rtu_tile build/rtu_top build/rtu_top_cull build/rtu_tile_fast build/rtu_top_fast build/rtu_tile_spare \
	  build/rtu_top_spare build/rtu_top_metal build/rtu_top_compact build/signoff
