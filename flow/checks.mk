CHECKS_BUILD := build/checks
CHECK_MEMORIES := fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
CHECK_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(TILE_LEF)

CHECK_FAST_TILE_LEF := $(TILE_FAST_VIEWS)/rtu_tile.lef
CHECK_FAST_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(CHECK_FAST_TILE_LEF)
CHECK_SPARE_TILE_LEF := $(TILE_SPARE_VIEWS)/rtu_tile.lef
CHECK_SPARE_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(CHECK_SPARE_TILE_LEF)
CHECK_COMPACT_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(TOP_COMPACT_TILE_LEF)

.PHONY: scan-shift-tile scan-shift-top flat-timing xprop own-checks-cull own-checks-fast floorplan-checks-fast \
        own-checks-spare own-checks-metal floorplan-checks-spare own-checks-compact

# the top under check
# rtu_top is the top of release 1.0. rtu_top_cull is the top of release 1.1, an ECO on the routed top of 1.0,
# which is checked against the patched sources and, chain by chain, against that layout. rtu_top_fast is the
# 1.125 GHz top of release 1.2, synthesized afresh from the sources of 1.1 around the fast tile, so its chains
# have no reference layout. CHECK_TILE names the tile level that the top is built with.
CHECK_TOP ?= rtu_top
ifeq ($(CHECK_TOP),rtu_top)
CHECK_TOP_BUILD := $(TOP_BUILD)
CHECK_SOURCES := .
CHECK_SOURCES_MADE :=
CHECK_TOP_RTL := $(TOP_RTL)
CHECK_TILE_RTL := $(TOP_TILE_RTL)
CHECK_ID := 32'h52545501
CHECK_BASE :=
CHECK_ADDED_REGISTERS :=
else ifeq ($(CHECK_TOP),rtu_top_cull)
CHECK_TOP_BUILD := $(CULL_BUILD)
CHECK_SOURCES := $(CULL_SRC)
CHECK_SOURCES_MADE := $(CULL_SRC)/applied
CHECK_TOP_RTL := $(CULL_RTL)
CHECK_TILE_RTL := $(patsubst %,$(CULL_SRC)/%,$(TOP_TILE_RTL))
CHECK_ID := 32'h52545502
CHECK_BASE := rtu_top
CHECK_ADDED_REGISTERS := u_regs.debug_cull_disable
else ifeq ($(CHECK_TOP),rtu_top_fast)
CHECK_TOP_BUILD := $(TOP_FAST_BUILD)
CHECK_SOURCES := $(TOP_FAST_SRC)
CHECK_SOURCES_MADE := $(TOP_FAST_SRC)/applied
CHECK_TOP_RTL := $(TOP_FAST_RTL)
CHECK_TILE_RTL := $(TOP_FAST_TILE_RTL)
CHECK_ID := 32'h52545502
CHECK_BASE :=
CHECK_ADDED_REGISTERS :=
else ifeq ($(CHECK_TOP),rtu_top_spare)
CHECK_TOP_BUILD := $(TOP_SPARE_BUILD)
CHECK_SOURCES := $(CULL_SRC)
CHECK_SOURCES_MADE := $(CULL_SRC)/applied
CHECK_TOP_RTL := $(CULL_RTL)
CHECK_TILE_RTL := $(patsubst %,$(CULL_SRC)/%,$(TOP_TILE_RTL))
CHECK_ID := 32'h52545502
CHECK_BASE :=
CHECK_ADDED_REGISTERS :=
else ifeq ($(CHECK_TOP),rtu_top_metal)
CHECK_TOP_BUILD := $(METAL_BUILD)
CHECK_SOURCES := $(METAL_SRC)
CHECK_SOURCES_MADE := $(METAL_SRC)/applied
CHECK_TOP_RTL := $(METAL_RTL)
CHECK_TILE_RTL := $(patsubst %,$(METAL_SRC)/%,$(TOP_TILE_RTL))
CHECK_ID := 32'h52545503
CHECK_BASE := rtu_top_spare
CHECK_ADDED_REGISTERS :=
else ifeq ($(CHECK_TOP),rtu_top_compact)
CHECK_TOP_BUILD := $(TOP_COMPACT_BUILD)
CHECK_SOURCES := $(COMPACT_SRC)
CHECK_SOURCES_MADE := $(COMPACT_SRC)/applied
CHECK_TOP_RTL := $(COMPACT_RTL)
CHECK_TILE_RTL := $(patsubst %,$(COMPACT_SRC)/%,$(TOP_TILE_RTL))
CHECK_ID := 32'h52545503
CHECK_BASE :=
CHECK_ADDED_REGISTERS :=
else
$(error CHECK_TOP must be rtu_top, rtu_top_cull, rtu_top_fast, rtu_top_spare, rtu_top_metal or rtu_top_compact, not $(CHECK_TOP))
endif

# the tile level and the constraints of each mode
ifeq ($(CHECK_TOP),rtu_top_fast)
CHECK_TILE := rtu_tile_fast
CHECK_TILE_LEF = $(CHECK_FAST_TILE_LEF)
CHECK_TILE_SLOW_LIB = $(TILE_FAST_VIEWS)/rtu_tile_slow.lib
CHECK_CONSTRAINTS := constraints/rtu_top_fast
else ifneq ($(filter rtu_top_spare rtu_top_metal,$(CHECK_TOP)),)
CHECK_TILE := rtu_tile_spare
CHECK_TILE_LEF = $(CHECK_SPARE_TILE_LEF)
CHECK_TILE_SLOW_LIB = $(TILE_SPARE_VIEWS)/rtu_tile_slow.lib
CHECK_CONSTRAINTS := constraints/rtu_top
else ifeq ($(CHECK_TOP),rtu_top_compact)
CHECK_TILE := rtu_tile_spare
CHECK_TILE_LEF = $(TOP_COMPACT_TILE_LEF)
CHECK_TILE_SLOW_LIB = $(TILE_SPARE_VIEWS)/rtu_tile_slow.lib
CHECK_CONSTRAINTS := constraints/rtu_top
else
CHECK_TILE := rtu_tile
CHECK_TILE_LEF = $(TILE_LEF)
CHECK_TILE_SLOW_LIB = $(TILE_SLOW_LIB)
CHECK_CONSTRAINTS := constraints/rtu_top
endif
CHECK_SDC_func := $(CHECK_CONSTRAINTS).sdc
CHECK_SDC_shift := $(CHECK_CONSTRAINTS)_shift.sdc
CHECK_SDC_views := $(CHECK_CONSTRAINTS)_views.sdc
CHECK_LIMITS := signoff/$(CHECK_TOP).limits.toml

# netlists of the layouts, written from their DEF: $(CHECKS_BUILD)/LEVEL/STAGE.v from build/LEVEL/STAGE.def
# The DEF is read as it stands and is no prerequisite, so that a check never starts a layout run.
$(CHECKS_BUILD)/%.v: FORCE
	test -f build/$*.def
	mkdir -p $(@D)
	MACRO_LEFS='$(if $(filter rtu_tile rtu_tile_fast rtu_tile_spare,$(*D)),,$(if $(filter rtu_top_fast,$(*D)),$(CHECK_FAST_MACRO_LEFS),$(if $(filter rtu_top_spare rtu_top_metal,$(*D)),$(CHECK_SPARE_MACRO_LEFS),$(if $(filter rtu_top_compact,$(*D)),$(CHECK_COMPACT_MACRO_LEFS),$(CHECK_MACRO_LEFS)))))' \
	  DEF_FILE=build/$*.def NETLIST_FILE=$@ \
	  openroad -exit -threads 1 checks/write_netlist.tcl > $@.log 2>&1

# scan shift through every chain
SCAN_TILE_STAGE ?= final
SCAN_TOP_STAGE ?= final
SCAN_TILE_NETLIST := $(CHECKS_BUILD)/$(CHECK_TILE)/$(SCAN_TILE_STAGE).v
SCAN_TOP_NETLIST := $(CHECKS_BUILD)/$(CHECK_TOP)/$(SCAN_TOP_STAGE).v

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) checks/scan_shift.py --top rtu_tile --work $(CHECKS_BUILD)/scan_$(CHECK_TILE)_$(SCAN_TILE_STAGE) $<

SCAN_REFERENCE := $(if $(CHECK_BASE),$(CHECKS_BUILD)/$(CHECK_BASE)/final.v)
SCAN_OPTIONS := $(addprefix --reference ,$(SCAN_REFERENCE)) $(addprefix --added ,$(CHECK_ADDED_REGISTERS))

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_REFERENCE)
	$(PYTHON) checks/scan_shift.py --top rtu_top --work $(CHECKS_BUILD)/scan_$(CHECK_TOP)_$(SCAN_TOP_STAGE) $(SCAN_OPTIONS) \
	  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# flat timing of the top with the eight tiles
# FLAT_STAGE = final reads sign-off's netlists and parasitics of both levels. FLAT_STAGE = place reads the
# placed layouts without parasitics, and serves only until both levels are routed.
# FLAT_STAGE = estimate reads the top after detailed placement and the tree, with the wires that the placer
# estimates, and the routed tiles, with ideal clocks (make top-compact-estimate writes the estimate).
FLAT_STAGE ?= final
FLAT_CLOCKS ?=
ifeq ($(FLAT_STAGE),estimate)
FLAT_TILE_NETLIST ?= build/signoff/$(CHECK_TILE)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECKS_BUILD)/$(CHECK_TOP)/cts.v
FLAT_TILE_PARASITICS ?= build/signoff/$(CHECK_TILE)/parasitics
FLAT_TOP_PARASITICS ?= $(CHECK_TOP_BUILD)/estimate
FLAT_CLOCKS := ideal
else ifeq ($(FLAT_STAGE),place)
FLAT_TILE_NETLIST ?= $(CHECKS_BUILD)/$(CHECK_TILE)/place.v
FLAT_TOP_NETLIST ?= $(CHECKS_BUILD)/$(CHECK_TOP)/place.v
FLAT_TILE_PARASITICS ?=
FLAT_TOP_PARASITICS ?=
else
FLAT_TILE_NETLIST ?= build/signoff/$(CHECK_TILE)/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/$(CHECK_TOP)/layout/final.v
FLAT_TILE_PARASITICS ?= build/signoff/$(CHECK_TILE)/parasitics
FLAT_TOP_PARASITICS ?= build/signoff/$(CHECK_TOP)/parasitics
endif
FLAT_WORK := $(CHECKS_BUILD)/flat_$(CHECK_TOP)_$(FLAT_STAGE)
FLAT_THREADS ?= 4
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS)
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)
	mkdir -p $(FLAT_WORK)
	FLAT_DESIGN=$(CHECK_TOP) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_REPORT=$(FLAT_WORK)/$*.rpt \
	  FLAT_SDC=$(CHECK_SDC_$(word 1,$(subst -, ,$*))) FLAT_LIMITS=$(CHECK_LIMITS) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1 \
	  || (grep -E '^(FAIL|Error)' $(FLAT_WORK)/$*.log; exit 1)
	head -1 $(FLAT_WORK)/$*.rpt

# arrival of scan_en at the scan enable pins of both levels, timed flat at the slow corner
SCAN_ENABLE_TILE_NETLIST ?= build/signoff/$(CHECK_TILE)/layout/final.v
SCAN_ENABLE_TOP_NETLIST ?= build/signoff/$(CHECK_TOP)/layout/final.v
SCAN_ENABLE_TILE_PARASITICS ?= build/signoff/$(CHECK_TILE)/parasitics
SCAN_ENABLE_TOP_PARASITICS ?= build/signoff/$(CHECK_TOP)/parasitics
SCAN_ENABLE_WORK := $(CHECKS_BUILD)/scan_enable$(if $(filter-out rtu_top,$(CHECK_TOP)),_$(CHECK_TOP))

.PHONY: scan-enable-arrival
scan-enable-arrival:
	mkdir -p $(SCAN_ENABLE_WORK)
	rm -f $(SCAN_ENABLE_WORK)/arrival.rpt
	SCAN_ENABLE_TILE_NETLIST=$(SCAN_ENABLE_TILE_NETLIST) SCAN_ENABLE_TOP_NETLIST=$(SCAN_ENABLE_TOP_NETLIST) \
	  SCAN_ENABLE_TILE_PARASITICS=$(SCAN_ENABLE_TILE_PARASITICS) SCAN_ENABLE_TOP_PARASITICS=$(SCAN_ENABLE_TOP_PARASITICS) \
	  SCAN_ENABLE_REPORT=$(SCAN_ENABLE_WORK)/arrival.rpt SCAN_ENABLE_SDC=$(CHECK_SDC_views) SCAN_ENABLE_LIMITS=$(CHECK_LIMITS) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/scan_enable_arrival.tcl > $(SCAN_ENABLE_WORK)/arrival.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(SCAN_ENABLE_WORK)/arrival.log; exit 1; }
	! grep -E '^(FAIL|Error)' $(SCAN_ENABLE_WORK)/arrival.log
	grep -q '^PASS' $(SCAN_ENABLE_WORK)/arrival.rpt
	cat $(SCAN_ENABLE_WORK)/arrival.rpt

# the top's core clock tree from the port: buffers by level, sinks and their arrival at the slow corner
CLOCK_TREE_DEF ?= build/signoff/$(CHECK_TOP)/layout/final.def
CLOCK_TREE_SPEF ?= build/signoff/$(CHECK_TOP)/parasitics/SS.spef
CLOCK_TREE_NAME ?= final
CLOCK_TREE_REPORT := $(CHECKS_BUILD)/clock_tree_$(if $(filter rtu_top,$(CHECK_TOP)),top,$(CHECK_TOP))_$(CLOCK_TREE_NAME).rpt

.PHONY: clock-tree-top
clock-tree-top:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CLOCK_TREE_REPORT)
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_TILE_LEF=$(CHECK_TILE_LEF) \
	  CLOCK_TREE_TILE_LIB=$(CHECK_TILE_SLOW_LIB) CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORT) \
	  CLOCK_TREE_SDC=$(CHECK_SDC_func) CLOCK_TREE_LIMITS=$(CHECK_LIMITS) \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/clock_tree_top.tcl > $(CLOCK_TREE_REPORT:.rpt=.log) 2>&1 \
	  || { tail -5 $(CLOCK_TREE_REPORT:.rpt=.log); exit 1; }
	cat $(CLOCK_TREE_REPORT)

# four-state simulation of the control outputs on the top's sources
xprop: $(CHECK_SOURCES_MADE)
	XPROP_SOURCES=$(CHECK_SOURCES) XPROP_ID="$(CHECK_ID)" XPROP_WORK=build/xprop/$(CHECK_TOP) bash checks/check_xprop.sh

# the checks of own-checks that apply to the top of 1.1, on its layout after the ECO and its sign-off run
own-checks-cull:
	$(PYTHON) checks/check_slvt.py $(CULL_BUILD)/final.def
	$(MAKE) --no-print-directory CHECK_TOP=rtu_top_cull xprop scan-shift-top flat-timing top-equivalence

# floorplans of both levels of the 1.125 GHz grade
# The fast top must keep every SRAM and tile where the top of release 1.0 has it, so that both grades share the
# macro's floorplan.
floorplan-checks-fast:
	$(PYTHON) checks/check_floorplan.py $(TILE_FAST_BUILD)/place.def --config flow/tile_fast/config.mk
	$(PYTHON) checks/check_datapath_sites.py $(TILE_FAST_BUILD)/datapath_sites.txt $(TILE_FAST_BUILD)/final.def
	$(PYTHON) checks/check_top_floorplan.py --def $(TOP_FAST_BUILD)/place.def $(addprefix --lef ,$(CHECK_FAST_MACRO_LEFS)) \
	  --config flow/top_fast/config.mk --same-places $(TOP_BUILD)/final.def

# the own checks of the 1.125 GHz grade, on both fast levels and their sign-off runs
own-checks-fast:
	$(PYTHON) checks/check_slvt.py $(TILE_FAST_BUILD)/final.def
	$(PYTHON) checks/check_slvt.py $(TOP_FAST_BUILD)/final.def
	$(MAKE) --no-print-directory floorplan-checks-fast
	$(MAKE) --no-print-directory CHECK_TOP=rtu_top_fast xprop scan-shift-tile scan-shift-top flat-timing top-equivalence
	$(MAKE) --no-print-directory apb-start-probe apb-start-probe-bad

# In which phase of pclk run apb of each bench starts the CTRL write that ends its enable check (design review,
# row G5): the bench of 1.0 (no APB monitor) and of 1.1 at 941.176 ps, and those of both fast levels at 888.889 ps
# with the grade's patches. The probe adds one $display to a copy of the bench and runs the copy's bench; it must fail
# on the fast top's bench without the APB patch, where the write starts with pclk high.
APB_PROBE := $(CHECKS_BUILD)/apb_start_probe

.PHONY: apb-start-probe apb-start-probe-bad
apb-start-probe: cull-sources fast-sources
	$(PYTHON) checks/apb_start_probe.py signoff/rtu_tile.toml $(APB_PROBE)/rtu_tile --cores $(SIGNOFF_CORES)
	$(PYTHON) checks/apb_start_probe.py signoff/rtu_top_cull.toml $(APB_PROBE)/rtu_top_cull --cores $(SIGNOFF_CORES)
	$(PYTHON) checks/apb_start_probe.py signoff/rtu_tile_fast.toml $(APB_PROBE)/rtu_tile_fast --cores $(SIGNOFF_CORES)
	$(PYTHON) checks/apb_start_probe.py signoff/rtu_top_fast.toml $(APB_PROBE)/rtu_top_fast --cores $(SIGNOFF_CORES)

apb-start-probe-bad: cull-sources
	mkdir -p $(APB_PROBE)
	$(PYTHON) checks/apb_start_probe.py signoff/rtu_top_fast.toml $(APB_PROBE)/rtu_top_fast_without_apb_patch \
	  --cores $(SIGNOFF_CORES) --bench $(CULL_SRC)/tb/rtu_tb.sv --patch $(FAST_RESET_PATCH) \
	  > $(APB_PROBE)/without_apb_patch.log 2>&1; status=$$?; cat $(APB_PROBE)/without_apb_patch.log | tail -n 3; \
	  test $$status -eq 1 && grep -q "^apb_start_probe: FAIL: 1 of 1 probed writes start in pclk's high phase" \
	    $(APB_PROBE)/without_apb_patch.log && echo "apb-start-probe-bad: the probe failed on the bench without the APB patch, as it must"

# arrival of the top's operand, reset and result wiring at the tiles' pins, from which the tile's port budgets
# are derived (specification, Speed grade 1.125 GHz), on the sign-off runs of both levels
# With ARRIVAL_EARLIEST (ps), the earliest operand arrival at each pin of each tile is listed too, and a pin below
# it at the fast corner fails.
ARRIVAL_WORK := $(CHECKS_BUILD)/tile_port_arrival_$(CHECK_TOP)

.PHONY: tile-port-arrival
tile-port-arrival:
	mkdir -p $(ARRIVAL_WORK)
	for corner in slow fast; do \
	  ARRIVAL_DESIGN=$(CHECK_TOP) ARRIVAL_CORNER=$$corner ARRIVAL_REPORT=$(ARRIVAL_WORK)/$$corner.rpt \
	    $(if $(ARRIVAL_EARLIEST),ARRIVAL_EACH=$(ARRIVAL_WORK)/$$corner.pins ARRIVAL_EARLIEST=$(ARRIVAL_EARLIEST)) \
	    ARRIVAL_TILE_NETLIST=build/signoff/$(CHECK_TILE)/layout/final.v ARRIVAL_TOP_NETLIST=build/signoff/$(CHECK_TOP)/layout/final.v \
	    ARRIVAL_TILE_PARASITICS=build/signoff/$(CHECK_TILE)/parasitics ARRIVAL_TOP_PARASITICS=build/signoff/$(CHECK_TOP)/parasitics \
	    ARRIVAL_SDC=$(CHECK_SDC_func) ARRIVAL_LIMITS=$(CHECK_LIMITS) \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/tile_port_arrival.tcl > $(ARRIVAL_WORK)/$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(ARRIVAL_WORK)/$$corner.log; exit 1; }; \
	  cat $(ARRIVAL_WORK)/$$corner.rpt; \
	done

# floorplans of both spare levels and of the metal-only change: outline, core and rows of release 1.0, every
# scripted register at its site, and every SRAM and tile of the top where release 1.0 has it
floorplan-checks-spare:
	$(PYTHON) checks/check_floorplan.py $(TILE_SPARE_BUILD)/place.def --config flow/tile_spare/config.mk
	$(PYTHON) checks/check_datapath_sites.py $(TILE_SPARE_BUILD)/datapath_sites.txt $(TILE_SPARE_BUILD)/final.def
	$(PYTHON) checks/check_top_floorplan.py --def $(TOP_SPARE_BUILD)/place.def $(addprefix --lef ,$(CHECK_SPARE_MACRO_LEFS)) \
	  --config flow/top_spare/config.mk --same-places $(TOP_BUILD)/final.def
	$(PYTHON) checks/check_top_floorplan.py --def $(METAL_BUILD)/final.def $(addprefix --lef ,$(CHECK_SPARE_MACRO_LEFS)) \
	  --config flow/top_spare/config.mk --same-places $(TOP_BUILD)/final.def

# the own checks of the spare base, on both levels and their sign-off runs
own-checks-spare:
	$(PYTHON) checks/check_slvt.py $(TILE_SPARE_BUILD)/final.def
	$(PYTHON) checks/check_slvt.py $(TOP_SPARE_BUILD)/final.def
	$(MAKE) --no-print-directory floorplan-checks-spare spare-check-tile spare-check-top spare-check-bad
	$(MAKE) --no-print-directory CHECK_TOP=rtu_top_spare xprop scan-shift-tile scan-shift-top flat-timing top-equivalence

# the own checks of the metal-only change; the spares that it uses are named in its patch
METAL_USED = $(shell sed -n 's/^  {\(spare_c[0-9]*_[a-z]*[0-9]*\)} .*/\1/p' $(METAL_BUILD)/patch.tcl | sort -u | paste -sd, -)
own-checks-metal:
	$(PYTHON) checks/check_slvt.py $(METAL_BUILD)/final.def
	$(MAKE) --no-print-directory spare-check-top SPARE_TOP_DEF=$(METAL_BUILD)/final.def SPARE_USED=$(METAL_USED)
	$(MAKE) --no-print-directory metal-layers metal-layers-bad
	$(MAKE) --no-print-directory CHECK_TOP=rtu_top_metal xprop scan-shift-top flat-timing top-equivalence

# layers that the metal-only change touched, from the base's and the change's DEF; it must fail on a layout
# whose cells differ from the base's, such as the top of release 1.0
.PHONY: metal-layers metal-layers-bad
metal-layers:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/metal_layers.py $(TOP_SPARE_BUILD)/final.def $(METAL_BUILD)/final.def | tee $(CHECKS_BUILD)/metal_layers.rpt

metal-layers-bad:
	! $(PYTHON) checks/metal_layers.py $(TOP_SPARE_BUILD)/final.def $(TOP_BUILD)/final.def > $(CHECKS_BUILD)/metal_layers_bad.log
	grep -q "^METAL LAYERS FAIL: cells differ" $(CHECKS_BUILD)/metal_layers_bad.log
	@echo "metal-layers-bad: the check failed on the layout of release 1.0, as it must"

# the own checks of the compact top of release 1.4, on its layout and its sign-off run: the earliest operand bit
# at each tile pin is held to the 5 ps that the tile alone assumes; the spares that the ready mend takes are named
# in its patch, and the layers that it changed are read against the base
COMPACT_USED = $(shell sed -n 's/^  {\(spare_c[0-9]*_[a-z]*[0-9]*\)} .*/\1/p' $(TOP_COMPACT_BUILD)/patch.tcl | sort -u | paste -sd, -)
COMPACT_SPARE_CHECK = SPARE_TOP_DEF=$(TOP_COMPACT_BUILD)/final.def SPARE_TOP_SETTINGS=flow/top_compact/settings.mk \
                      SPARE_TOP_SPARES=$(TOP_COMPACT_BUILD)/spares.txt SPARE_TOP_TILE_LEF=$(TOP_COMPACT_TILE_LEF) SPARE_TOP_LOG=_compact \
                      SPARE_USED=$(COMPACT_USED)
own-checks-compact:
	$(PYTHON) checks/check_slvt.py $(TOP_COMPACT_BUILD)/final.def
	$(MAKE) --no-print-directory floorplan-check-compact-final floorplan-check-compact-bad COMPACT_CHECK_DEF=$(TOP_COMPACT_BUILD)/final.def
	$(MAKE) --no-print-directory spare-check-top $(COMPACT_SPARE_CHECK)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/metal_layers.py $(TOP_COMPACT_BUILD)/base.def $(TOP_COMPACT_BUILD)/final.def | tee $(CHECKS_BUILD)/metal_layers_compact.rpt
	$(MAKE) --no-print-directory CHECK_TOP=rtu_top_compact xprop scan-shift-top flat-timing top-equivalence
	$(MAKE) --no-print-directory CHECK_TOP=rtu_top_compact tile-port-arrival ARRIVAL_EARLIEST=5
	$(MAKE) --no-print-directory compact-bench-unmended compact-bench-first-mend
