HANDOFF := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_MEMORIES := fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_CULL_RUN ?=
HANDOFF_TILE_FAST_RUN ?=
HANDOFF_TOP_FAST_RUN ?=
HANDOFF_TILE_SPARE_RUN ?=
HANDOFF_TOP_SPARE_RUN ?=
HANDOFF_METAL_RUN ?=
HANDOFF_COMPACT_RUN ?=
HANDOFF_SIGNOFF ?= build/signoff

# the tile
HANDOFF_tile_DESIGN := rtu_tile
HANDOFF_tile_BUILD := $(TILE_BUILD)
HANDOFF_tile_FLOW = $(TILE_BACK_FLOW)
HANDOFF_tile_CLOCKS := clk
HANDOFF_tile_MEMORIES :=
HANDOFF_tile_BLOCK_LIBS :=
HANDOFF_tile_MACRO_LEFS :=
HANDOFF_tile_GDS_CHECK :=
HANDOFF_tile_FLAT_NETLISTS = $(HANDOFF)/rtu_tile/rtu_tile.v
HANDOFF_tile_FLAT_PARASITICS :=
HANDOFF_tile_RUN = $(HANDOFF_TILE_RUN)
HANDOFF_tile_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_tile/parasitics/SS.spef

# the top, with the tile's hand-off views and the SRAMs as black boxes
HANDOFF_top_DESIGN := rtu_top
HANDOFF_top_BUILD := $(TOP_BUILD)
HANDOFF_top_FLOW = $(TOP_BACK_FLOW)
HANDOFF_top_CLOCKS := clk pclk
HANDOFF_top_MEMORIES := $(HANDOFF_MEMORIES)
HANDOFF_top_BLOCK_LIBS := $(abspath $(HANDOFF))/rtu_tile/rtu_tile_CORNER.lib
HANDOFF_top_MACRO_LEFS := $(foreach memory,$(HANDOFF_MEMORIES),$(HANDOFF_PLATFORM)/lef/$(memory).lef) \
                          $(abspath $(HANDOFF))/rtu_tile/rtu_tile.lef
HANDOFF_top_GDS_CHECK := --block $(TILE_GDS) --black-box 'fake.*'
HANDOFF_top_FLAT_NETLISTS = $(HANDOFF)/rtu_tile/rtu_tile.v $(HANDOFF)/rtu_top/rtu_top.v
HANDOFF_top_FLAT_PARASITICS := rtu_tile $(abspath $(HANDOFF))/rtu_tile/rtu_tile_CORNER.spef
HANDOFF_top_RUN = $(HANDOFF_TOP_RUN)
HANDOFF_top_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_top/parasitics/SS.spef

# the top of release 1.1, an ECO on the routed top of 1.0 that keeps its outline and pins
# Its views are named rtu_top like those of 1.0 and go into a folder of their own, and the layout tool runs in
# the ECO's flow folder. HANDOFF_cull_SAME_AS names the views whose abstract and pins these must equal.
HANDOFF_cull_DESIGN := rtu_top
HANDOFF_cull_FOLDER := rtu_top_cull
HANDOFF_cull_BUILD := $(CULL_BUILD)
HANDOFF_cull_FLOW = $(CULL_FLOW)
HANDOFF_cull_CLOCKS := $(HANDOFF_top_CLOCKS)
HANDOFF_cull_MEMORIES := $(HANDOFF_top_MEMORIES)
HANDOFF_cull_BLOCK_LIBS := $(HANDOFF_top_BLOCK_LIBS)
HANDOFF_cull_MACRO_LEFS := $(HANDOFF_top_MACRO_LEFS)
HANDOFF_cull_GDS_CHECK := $(HANDOFF_top_GDS_CHECK)
HANDOFF_cull_FLAT_NETLISTS = $(HANDOFF)/rtu_tile/rtu_tile.v $(HANDOFF)/rtu_top_cull/rtu_top.v
HANDOFF_cull_FLAT_PARASITICS := $(HANDOFF_top_FLAT_PARASITICS)
HANDOFF_cull_RUN = $(HANDOFF_CULL_RUN)
HANDOFF_cull_SAME_AS := $(abspath $(HANDOFF))/rtu_top
HANDOFF_cull_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_top_cull/parasitics/SS.spef

# the 1.125 GHz tile, whose abstract, pins and ports must equal those of the tile of 1.0
HANDOFF_tile_fast_DESIGN := rtu_tile
HANDOFF_tile_fast_FOLDER := rtu_tile_fast
HANDOFF_tile_fast_CONSTRAINTS := rtu_tile_fast
HANDOFF_tile_fast_BUILD := $(TILE_FAST_BUILD)
HANDOFF_tile_fast_FLOW = $(TILE_FAST_BACK_FLOW)
HANDOFF_tile_fast_CLOCKS := $(HANDOFF_tile_CLOCKS)
HANDOFF_tile_fast_MEMORIES :=
HANDOFF_tile_fast_BLOCK_LIBS :=
HANDOFF_tile_fast_MACRO_LEFS :=
HANDOFF_tile_fast_GDS_CHECK :=
HANDOFF_tile_fast_FLAT_NETLISTS = $(HANDOFF)/rtu_tile_fast/rtu_tile.v
HANDOFF_tile_fast_FLAT_PARASITICS :=
HANDOFF_tile_fast_RUN = $(HANDOFF_TILE_FAST_RUN)
HANDOFF_tile_fast_SAME_AS := $(abspath $(HANDOFF))/rtu_tile
HANDOFF_tile_fast_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_tile_fast/parasitics/SS.spef

# the 1.125 GHz top with the fast tile's hand-off views, held to the abstract, pins and ports of the top of 1.0
HANDOFF_top_fast_DESIGN := rtu_top
HANDOFF_top_fast_FOLDER := rtu_top_fast
HANDOFF_top_fast_CONSTRAINTS := rtu_top_fast
HANDOFF_top_fast_BUILD := $(TOP_FAST_BUILD)
HANDOFF_top_fast_FLOW = $(TOP_FAST_BACK_FLOW)
HANDOFF_top_fast_CLOCKS := $(HANDOFF_top_CLOCKS)
HANDOFF_top_fast_MEMORIES := $(HANDOFF_MEMORIES)
HANDOFF_top_fast_BLOCK_LIBS := $(abspath $(HANDOFF))/rtu_tile_fast/rtu_tile_CORNER.lib
HANDOFF_top_fast_MACRO_LEFS := $(foreach memory,$(HANDOFF_MEMORIES),$(HANDOFF_PLATFORM)/lef/$(memory).lef) \
                               $(abspath $(HANDOFF))/rtu_tile_fast/rtu_tile.lef
HANDOFF_top_fast_GDS_CHECK := --block $(TILE_FAST_BUILD)/final.gds --black-box 'fake.*'
HANDOFF_top_fast_FLAT_NETLISTS = $(HANDOFF)/rtu_tile_fast/rtu_tile.v $(HANDOFF)/rtu_top_fast/rtu_top.v
HANDOFF_top_fast_FLAT_PARASITICS := rtu_tile $(abspath $(HANDOFF))/rtu_tile_fast/rtu_tile_CORNER.spef
HANDOFF_top_fast_RUN = $(HANDOFF_TOP_FAST_RUN)
HANDOFF_top_fast_SAME_AS := $(abspath $(HANDOFF))/rtu_top
HANDOFF_top_fast_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_top_fast/parasitics/SS.spef

# the spare base of release 1.3, held to the abstract, pins and ports of release 1.0
HANDOFF_tile_spare_DESIGN := rtu_tile
HANDOFF_tile_spare_FOLDER := rtu_tile_spare
HANDOFF_tile_spare_BUILD := $(TILE_SPARE_BUILD)
HANDOFF_tile_spare_FLOW = $(TILE_SPARE_BACK_FLOW)
HANDOFF_tile_spare_CLOCKS := $(HANDOFF_tile_CLOCKS)
HANDOFF_tile_spare_MEMORIES :=
HANDOFF_tile_spare_BLOCK_LIBS :=
HANDOFF_tile_spare_MACRO_LEFS :=
HANDOFF_tile_spare_GDS_CHECK :=
HANDOFF_tile_spare_FLAT_NETLISTS = $(HANDOFF)/rtu_tile_spare/rtu_tile.v
HANDOFF_tile_spare_FLAT_PARASITICS :=
HANDOFF_tile_spare_RUN = $(HANDOFF_TILE_SPARE_RUN)
HANDOFF_tile_spare_SAME_AS := $(abspath $(HANDOFF))/rtu_tile
HANDOFF_tile_spare_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_tile_spare/parasitics/SS.spef

HANDOFF_top_spare_DESIGN := rtu_top
HANDOFF_top_spare_FOLDER := rtu_top_spare
HANDOFF_top_spare_BUILD := $(TOP_SPARE_BUILD)
HANDOFF_top_spare_FLOW = $(TOP_SPARE_BACK_FLOW)
HANDOFF_top_spare_CLOCKS := $(HANDOFF_top_CLOCKS)
HANDOFF_top_spare_MEMORIES := $(HANDOFF_MEMORIES)
HANDOFF_top_spare_BLOCK_LIBS := $(abspath $(HANDOFF))/rtu_tile_spare/rtu_tile_CORNER.lib
HANDOFF_top_spare_MACRO_LEFS := $(foreach memory,$(HANDOFF_MEMORIES),$(HANDOFF_PLATFORM)/lef/$(memory).lef) \
                                $(abspath $(HANDOFF))/rtu_tile_spare/rtu_tile.lef
HANDOFF_top_spare_GDS_CHECK := --block $(TILE_SPARE_BUILD)/final.gds --black-box 'fake.*'
HANDOFF_top_spare_FLAT_NETLISTS = $(HANDOFF)/rtu_tile_spare/rtu_tile.v $(HANDOFF)/rtu_top_spare/rtu_top.v
HANDOFF_top_spare_FLAT_PARASITICS := rtu_tile $(abspath $(HANDOFF))/rtu_tile_spare/rtu_tile_CORNER.spef
HANDOFF_top_spare_RUN = $(HANDOFF_TOP_SPARE_RUN)
HANDOFF_top_spare_SAME_AS := $(abspath $(HANDOFF))/rtu_top
HANDOFF_top_spare_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_top_spare/parasitics/SS.spef

# the metal-only change of release 1.3, whose layout tool runs in the change's flow folder
HANDOFF_metal_DESIGN := rtu_top
HANDOFF_metal_FOLDER := rtu_top_metal
HANDOFF_metal_BUILD := $(METAL_BUILD)
HANDOFF_metal_FLOW = $(METAL_FLOW)
HANDOFF_metal_CLOCKS := $(HANDOFF_top_CLOCKS)
HANDOFF_metal_MEMORIES := $(HANDOFF_MEMORIES)
HANDOFF_metal_BLOCK_LIBS := $(HANDOFF_top_spare_BLOCK_LIBS)
HANDOFF_metal_MACRO_LEFS := $(HANDOFF_top_spare_MACRO_LEFS)
HANDOFF_metal_GDS_CHECK := $(HANDOFF_top_spare_GDS_CHECK)
HANDOFF_metal_FLAT_NETLISTS = $(HANDOFF)/rtu_tile_spare/rtu_tile.v $(HANDOFF)/rtu_top_metal/rtu_top.v
HANDOFF_metal_FLAT_PARASITICS := $(HANDOFF_top_spare_FLAT_PARASITICS)
HANDOFF_metal_RUN = $(HANDOFF_METAL_RUN)
HANDOFF_metal_SAME_AS := $(abspath $(HANDOFF))/rtu_top
HANDOFF_metal_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_top_metal/parasitics/SS.spef

# the compact top of release 1.4, a new outline with the ports of release 1.0 and every pin on the edge and in the
# order along it that 1.0 gives it
# The physical netlist is read with the copy of the spare tile's abstract that the layout read, which allows the
# mirrored tiles (MY). The abstracts are only linked, not placed, so the tile's hand-off LEF would do as well.
HANDOFF_compact_DESIGN := rtu_top
HANDOFF_compact_FOLDER := rtu_top_compact
HANDOFF_compact_BUILD := $(TOP_COMPACT_BUILD)
HANDOFF_compact_FLOW = $(TOP_COMPACT_BACK_FLOW)
HANDOFF_compact_CLOCKS := $(HANDOFF_top_CLOCKS)
HANDOFF_compact_MEMORIES := $(HANDOFF_MEMORIES)
HANDOFF_compact_BLOCK_LIBS := $(HANDOFF_top_spare_BLOCK_LIBS)
HANDOFF_compact_MACRO_LEFS := $(foreach memory,$(HANDOFF_MEMORIES),$(HANDOFF_PLATFORM)/lef/$(memory).lef) \
                              $(abspath $(TOP_COMPACT_TILE_LEF))
HANDOFF_compact_GDS_CHECK := $(HANDOFF_top_spare_GDS_CHECK)
HANDOFF_compact_FLAT_NETLISTS = $(HANDOFF)/rtu_tile_spare/rtu_tile.v $(HANDOFF)/rtu_top_compact/rtu_top.v
HANDOFF_compact_FLAT_PARASITICS := $(HANDOFF_top_spare_FLAT_PARASITICS)
HANDOFF_compact_RUN = $(HANDOFF_COMPACT_RUN)
HANDOFF_compact_SAME_AS := $(abspath $(HANDOFF))/rtu_top
HANDOFF_compact_COMPARE := --ports-and-pin-order
HANDOFF_compact_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/rtu_top_compact/parasitics/SS.spef

# what every script of a level reads, with $* the level in the target's name (tile-fast for tile_fast)
# Each folder is named as the level's sign-off configuration, whose limits lock the clock periods.
handoff_level = $(subst -,_,$*)
handoff_design = $(HANDOFF_$(handoff_level)_DESIGN)
handoff_name = $(or $(HANDOFF_$(handoff_level)_FOLDER),$(handoff_design))
handoff_folder = $(abspath $(HANDOFF))/$(handoff_name)
handoff_checks = $(handoff_folder)/readback
handoff_constraints = constraints/$(or $(HANDOFF_$(handoff_level)_CONSTRAINTS),$(handoff_design))
HANDOFF_ENV = HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_DESIGN=$(handoff_design) HANDOFF_FOLDER=$(handoff_folder) \
              HANDOFF_CLOCKS='$(HANDOFF_$(handoff_level)_CLOCKS)' HANDOFF_MEMORIES='$(HANDOFF_$(handoff_level)_MEMORIES)' \
              HANDOFF_BLOCK_LIBS='$(HANDOFF_$(handoff_level)_BLOCK_LIBS)' HANDOFF_LIMITS=signoff/$(handoff_name).limits.toml \
              HANDOFF_SDC=$(handoff_constraints)_views.sdc
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# a step's log, shown when the step fails, and its verdicts and notes
handoff_log = > $(1) 2>&1 || { tail -20 $(1); exit 1; }; grep -h -E '^(PASS|FAIL|NOTE)' $(1) || true

.PHONY: handoff handoff-tile handoff-top handoff-cull handoff-tile-fast handoff-top-fast handoff-tile-spare handoff-top-spare \
        handoff-metal handoff-compact handoff-spef handoff-spef-tile handoff-spef-top handoff-spef-cull handoff-spef-tile-fast \
        handoff-spef-top-fast handoff-spef-tile-spare handoff-spef-top-spare handoff-spef-metal handoff-spef-compact \
        handoff-compare-bad

handoff:
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-cull
	$(MAKE) --no-print-directory handoff-tile-fast
	$(MAKE) --no-print-directory handoff-top-fast
	$(MAKE) --no-print-directory handoff-tile-spare
	$(MAKE) --no-print-directory handoff-top-spare
	$(MAKE) --no-print-directory handoff-metal
	$(MAKE) --no-print-directory handoff-compact

# Views of the final stage as it stands: the layout is no prerequisite, so that a hand-off never starts a
# layout run. The tops read their tile's hand-off, so each tile comes before its tops, and the views of 1.1, of
# the 1.125 GHz grade and of releases 1.3 and 1.4 are compared with those of 1.0, so handoff-tile and handoff-top
# come first. The compact top of 1.4 keeps only the ports and each pin's edge and order along it, which is all
# that its comparison covers (HANDOFF_compact_COMPARE).
handoff-tile handoff-top handoff-cull handoff-tile-fast handoff-top-fast handoff-tile-spare handoff-top-spare handoff-metal \
handoff-compact: handoff-%:
	$(if $(strip $(HANDOFF_$(handoff_level)_FLOW)),,echo "no layout flow for the $(handoff_level) level"; exit 1)
	for name in odb def gds; do \
	  test -s $(HANDOFF_$(handoff_level)_BUILD)/final.$$name || { echo "no $(HANDOFF_$(handoff_level)_BUILD)/final.$$name"; exit 1; }; \
	done
	$(if $(HANDOFF_$(handoff_level)_BLOCK_LIBS),for corner in $(HANDOFF_CORNERS); do \
	  test -s $(subst CORNER,$$corner,$(HANDOFF_$(handoff_level)_BLOCK_LIBS)) || { echo "no tile views: make $(if $(findstring fast,$*),handoff-tile-fast,$(if $(filter top-spare metal compact,$*),handoff-tile-spare,handoff-tile))"; exit 1; }; \
	done)
	rm -rf $(handoff_folder)
	mkdir -p $(handoff_checks)

	# layout
	$(PYTHON) flow/handoff/check_gds.py --gds $(HANDOFF_$(handoff_level)_BUILD)/final.gds --def $(HANDOFF_$(handoff_level)_BUILD)/final.def \
	  --top $(handoff_design) --platform-gds $(HANDOFF_PLATFORM)/gds $(HANDOFF_$(handoff_level)_GDS_CHECK) \
	  $(call handoff_log,$(handoff_checks)/gds.log)
	cp $(HANDOFF_$(handoff_level)_BUILD)/final.gds $(handoff_folder)/$(handoff_design).gds

	# parasitics, timing views, abstract and netlists, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_$(handoff_level)_FLOW) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(abspath flow/handoff/extract.tcl) \
	    RUN_LOG_NAME_STEM=handoff_extract_$$corner $(HANDOFF_ENV) HANDOFF_CORNER=$$corner \
	    HANDOFF_DATABASE=$(abspath $(HANDOFF_$(handoff_level)_BUILD)/final.odb) $(call handoff_log,$(handoff_checks)/extract_$$corner.log); \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_$(handoff_level)_FLOW) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(abspath flow/handoff/views.tcl) \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner $(HANDOFF_ENV) HANDOFF_CORNER=$$corner \
	    HANDOFF_DATABASE=$(abspath $(HANDOFF_$(handoff_level)_BUILD)/final.odb) \
	    $(call handoff_log,$(handoff_checks)/views_$$corner.log); \
	done

	# mode constraints as the timer reads them, without the sourced files
	$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_SOURCE_SDC=$(handoff_constraints).sdc \
	  HANDOFF_SLACKS=$(handoff_checks)/func.slacks $(HANDOFF_STA) flow/handoff/write_sdc.tcl \
	  $(call handoff_log,$(handoff_checks)/sdc_func.log)
	$(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_SOURCE_SDC=$(handoff_constraints)_shift.sdc \
	  HANDOFF_SLACKS=$(handoff_checks)/shift.slacks $(HANDOFF_STA) flow/handoff/write_sdc.tcl \
	  $(call handoff_log,$(handoff_checks)/sdc_shift.log)

	# abstract and timing views under a wrapper, physical netlist against the abstracts
	$(PYTHON) flow/handoff/wrapper.py $(handoff_folder)/$(handoff_design).v $(handoff_design) \
	  $(handoff_checks)/$(handoff_design)_wrapper.v
	$(HANDOFF_ENV) HANDOFF_WRAPPER=$(handoff_checks)/$(handoff_design)_wrapper.v $(HANDOFF_OPENROAD) \
	  flow/handoff/read_views.tcl $(call handoff_log,$(handoff_checks)/read_views.log)
	$(HANDOFF_ENV) HANDOFF_MACRO_LEFS='$(HANDOFF_$(handoff_level)_MACRO_LEFS)' HANDOFF_DEF=$(HANDOFF_$(handoff_level)_BUILD)/final.def \
	  $(HANDOFF_OPENROAD) flow/handoff/read_physical.tcl $(call handoff_log,$(handoff_checks)/read_physical.log)

	# netlist, parasitics and constraints in the timer at each corner and mode
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SLACKS=$(handoff_checks)/$$mode.slacks \
	    $(HANDOFF_STA) flow/handoff/read_netlist.tcl $(call handoff_log,$(handoff_checks)/read_$${corner}_$$mode.log); \
	done; done

	# Liberty view against flat timing at the ports
	for corner in slow fast; do for measure in model flat; do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MEASURE=$$measure \
	    HANDOFF_WRAPPER=$(handoff_checks)/$(handoff_design)_wrapper.v \
	    HANDOFF_FLAT_NETLISTS='$(HANDOFF_$(handoff_level)_FLAT_NETLISTS)' HANDOFF_FLAT_PARASITICS='$(HANDOFF_$(handoff_level)_FLAT_PARASITICS)' \
	    HANDOFF_PORTS=$(handoff_checks)/ports_$${measure}_$$corner.txt $(HANDOFF_STA) flow/handoff/measure_ports.tcl \
	    $(call handoff_log,$(handoff_checks)/ports_$${measure}_$$corner.log); \
	done; done
	$(PYTHON) flow/handoff/compare_ports.py --design $(handoff_design) \
	  $(foreach corner,slow fast,--corner $(corner) $(handoff_checks)/ports_model_$(corner).txt $(handoff_checks)/ports_flat_$(corner).txt) \
	  --report $(handoff_folder)/$(handoff_design)_flat_compare.rpt
	$(MAKE) --no-print-directory handoff-spef-$*

	# abstract, pins and ports against the views that these must equal
	$(if $(HANDOFF_$(handoff_level)_SAME_AS),$(PYTHON) flow/handoff/compare_views.py \
	  $(if $(HANDOFF_$(handoff_level)_COMPARE),$(HANDOFF_$(handoff_level)_COMPARE) )--design $(handoff_design) \
	  --reference $(HANDOFF_$(handoff_level)_SAME_AS) --views $(handoff_folder) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	  $(call handoff_log,$(handoff_checks)/same_views.log))

	$(PYTHON) flow/handoff/listing.py --design $(handoff_design) --folder $(handoff_folder) --run '$(HANDOFF_$(handoff_level)_RUN)' \
	  $(foreach name,odb def v gds,--source $(HANDOFF_$(handoff_level)_BUILD)/final.$(name))

# The SPEF of every corner holds the same values, so the slow one stands for all three. Sign-off's extraction of
# the same layout must be in HANDOFF_SIGNOFF, where make signoff leaves it.
handoff-spef: handoff-spef-tile handoff-spef-top handoff-spef-cull handoff-spef-tile-fast handoff-spef-top-fast handoff-spef-tile-spare \
              handoff-spef-top-spare handoff-spef-metal handoff-spef-compact

handoff-spef-tile handoff-spef-top handoff-spef-cull handoff-spef-tile-fast handoff-spef-top-fast handoff-spef-tile-spare \
handoff-spef-top-spare handoff-spef-metal handoff-spef-compact: handoff-spef-%:
	$(PYTHON) flow/handoff/compare_spef.py --design $(handoff_design) --handoff $(handoff_folder)/$(handoff_design)_slow.spef \
	  --signoff $(HANDOFF_$(handoff_level)_SIGNOFF_SPEF) --report $(handoff_folder)/$(handoff_design)_spef_compare.rpt

# The compact top's comparison must fail on a copy of its views in which two pins of the west edge, adjacent there
# in 1.0, have swapped places. Their shapes are swapped, so that names, file order and directions stay as they were
# and the order along the edge is the one difference. The copy is made of the compact top's hand-off, so
# handoff-compact comes first.
HANDOFF_BAD_PINS := tri_v2_z[0] tri_v2_z[1]
HANDOFF_BAD_FROM = $(abspath $(HANDOFF))/$(HANDOFF_compact_FOLDER)
HANDOFF_BAD_VIEWS = $(HANDOFF_BAD_FROM)/readback/swapped_pins
HANDOFF_BAD_LOG = $(HANDOFF_BAD_VIEWS)/compare.log

handoff-compare-bad:
	test -s $(HANDOFF_BAD_FROM)/$(HANDOFF_compact_DESIGN).lef || { echo "no compact views: make handoff-compact"; exit 1; }
	rm -rf $(HANDOFF_BAD_VIEWS)
	mkdir -p $(HANDOFF_BAD_VIEWS)
	cp $(HANDOFF_BAD_FROM)/$(HANDOFF_compact_DESIGN).v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BAD_FROM)/$(HANDOFF_compact_DESIGN)_$(corner).lib) $(HANDOFF_BAD_VIEWS)

	# the two pins' shapes exchanged
	awk -v first='$(word 1,$(HANDOFF_BAD_PINS))' -v second='$(word 2,$(HANDOFF_BAD_PINS))' ' \
	  FNR == NR { if ($$1 == "PIN") pin = $$2; else if ($$1 == "END" && $$2 == pin) pin = ""; \
	              else if (pin == first || pin == second) body[pin] = body[pin] $$0 ORS; next } \
	  FNR == 1 && !(first in body && second in body) { exit 1 } \
	  $$1 == "PIN" { pin = $$2; print; if (pin == first) printf "%s", body[second]; if (pin == second) printf "%s", body[first]; next } \
	  $$1 == "END" && $$2 == pin { pin = ""; print; next } \
	  pin == first || pin == second { next } \
	  { print }' \
	  $(HANDOFF_BAD_FROM)/$(HANDOFF_compact_DESIGN).lef $(HANDOFF_BAD_FROM)/$(HANDOFF_compact_DESIGN).lef \
	  > $(HANDOFF_BAD_VIEWS)/$(HANDOFF_compact_DESIGN).lef || { echo "no pins $(HANDOFF_BAD_PINS) in the compact abstract"; exit 1; }
	! cmp -s $(HANDOFF_BAD_FROM)/$(HANDOFF_compact_DESIGN).lef $(HANDOFF_BAD_VIEWS)/$(HANDOFF_compact_DESIGN).lef

	# one failure, the order of the west edge, and no pass
	$(PYTHON) flow/handoff/compare_views.py $(HANDOFF_compact_COMPARE) --design $(HANDOFF_compact_DESIGN) \
	  --reference $(HANDOFF_compact_SAME_AS) --views $(HANDOFF_BAD_VIEWS) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	  > $(HANDOFF_BAD_LOG) 2>&1; test $$? = 1 || { cat $(HANDOFF_BAD_LOG); echo "FAIL swapped pins not caught"; exit 1; }
	grep -h -E '^(PASS|FAIL|NOTE)' $(HANDOFF_BAD_LOG)
	test "$$(grep -c -E '^(FAIL|PASS)' $(HANDOFF_BAD_LOG))" = 1 \
	  && grep '^FAIL LEF west edge order: same entries in another order, first at [0-9]* ' $(HANDOFF_BAD_LOG) \
	     | grep -q -F '($(word 1,$(HANDOFF_BAD_PINS)) in the reference, $(word 2,$(HANDOFF_BAD_PINS)) in the views)' \
	  || { echo "FAIL swapped pins: not the one expected failure"; exit 1; }
	echo "PASS swapped pins $(HANDOFF_BAD_PINS) of the compact top fail its comparison with the expected line"
