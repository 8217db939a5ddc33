CHECKS_BUILD := build/checks
CHECK_MEMORIES := fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
CHECK_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(TILE_LEF)

.PHONY: scan-shift-tile scan-shift-top flat-timing xprop own-checks-cull

# the top under check
# rtu_top is the top of release 1.0. rtu_top_cull is the top of release 1.1, an ECO on the routed top of 1.0,
# which is checked against the patched sources and, chain by chain, against that layout.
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
else
$(error CHECK_TOP must be rtu_top or rtu_top_cull, not $(CHECK_TOP))
endif

# netlists of the layouts, written from their DEF: $(CHECKS_BUILD)/LEVEL/STAGE.v from build/LEVEL/STAGE.def
# The DEF is read as it stands and is no prerequisite, so that a check never starts a layout run.
$(CHECKS_BUILD)/%.v: FORCE
	test -f build/$*.def
	mkdir -p $(@D)
	MACRO_LEFS='$(if $(filter rtu_tile,$(*D)),,$(CHECK_MACRO_LEFS))' DEF_FILE=build/$*.def NETLIST_FILE=$@ \
	  openroad -exit -threads 1 checks/write_netlist.tcl > $@.log 2>&1

# scan shift through every chain
SCAN_TILE_STAGE ?= final
SCAN_TOP_STAGE ?= final
SCAN_TILE_NETLIST := $(CHECKS_BUILD)/rtu_tile/$(SCAN_TILE_STAGE).v
SCAN_TOP_NETLIST := $(CHECKS_BUILD)/$(CHECK_TOP)/$(SCAN_TOP_STAGE).v

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) checks/scan_shift.py --top rtu_tile --work $(CHECKS_BUILD)/scan_rtu_tile_$(SCAN_TILE_STAGE) $<

SCAN_REFERENCE := $(if $(CHECK_BASE),$(CHECKS_BUILD)/$(CHECK_BASE)/final.v)
SCAN_OPTIONS := $(addprefix --reference ,$(SCAN_REFERENCE)) $(addprefix --added ,$(CHECK_ADDED_REGISTERS))

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_REFERENCE)
	$(PYTHON) checks/scan_shift.py --top rtu_top --work $(CHECKS_BUILD)/scan_$(CHECK_TOP)_$(SCAN_TOP_STAGE) $(SCAN_OPTIONS) \
	  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# flat timing of the top with the eight tiles
# FLAT_STAGE = final reads sign-off's netlists and parasitics of both levels. FLAT_STAGE = place reads the
# placed layouts without parasitics, and serves only until both levels are routed.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),place)
FLAT_TILE_NETLIST ?= $(CHECKS_BUILD)/rtu_tile/place.v
FLAT_TOP_NETLIST ?= $(CHECKS_BUILD)/$(CHECK_TOP)/place.v
FLAT_TILE_PARASITICS ?=
FLAT_TOP_PARASITICS ?=
else
FLAT_TILE_NETLIST ?= build/signoff/rtu_tile/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/$(CHECK_TOP)/layout/final.v
FLAT_TILE_PARASITICS ?= build/signoff/rtu_tile/parasitics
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
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1 \
	  || (grep -E '^(FAIL|Error)' $(FLAT_WORK)/$*.log; exit 1)
	head -1 $(FLAT_WORK)/$*.rpt

# arrival of scan_en at the scan enable pins of both levels, timed flat at the slow corner
SCAN_ENABLE_TILE_NETLIST ?= build/signoff/rtu_tile/layout/final.v
SCAN_ENABLE_TOP_NETLIST ?= build/signoff/rtu_top/layout/final.v
SCAN_ENABLE_TILE_PARASITICS ?= build/signoff/rtu_tile/parasitics
SCAN_ENABLE_TOP_PARASITICS ?= build/signoff/rtu_top/parasitics
SCAN_ENABLE_WORK := $(CHECKS_BUILD)/scan_enable

.PHONY: scan-enable-arrival
scan-enable-arrival:
	mkdir -p $(SCAN_ENABLE_WORK)
	rm -f $(SCAN_ENABLE_WORK)/arrival.rpt
	SCAN_ENABLE_TILE_NETLIST=$(SCAN_ENABLE_TILE_NETLIST) SCAN_ENABLE_TOP_NETLIST=$(SCAN_ENABLE_TOP_NETLIST) \
	  SCAN_ENABLE_TILE_PARASITICS=$(SCAN_ENABLE_TILE_PARASITICS) SCAN_ENABLE_TOP_PARASITICS=$(SCAN_ENABLE_TOP_PARASITICS) \
	  SCAN_ENABLE_REPORT=$(SCAN_ENABLE_WORK)/arrival.rpt \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/scan_enable_arrival.tcl > $(SCAN_ENABLE_WORK)/arrival.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(SCAN_ENABLE_WORK)/arrival.log; exit 1; }
	! grep -E '^(FAIL|Error)' $(SCAN_ENABLE_WORK)/arrival.log
	grep -q '^PASS' $(SCAN_ENABLE_WORK)/arrival.rpt
	cat $(SCAN_ENABLE_WORK)/arrival.rpt

# the top's core clock tree from the port: buffers by level, sinks and their arrival at the slow corner
CLOCK_TREE_DEF ?= build/signoff/rtu_top/layout/final.def
CLOCK_TREE_SPEF ?= build/signoff/rtu_top/parasitics/SS.spef
CLOCK_TREE_NAME ?= final
CLOCK_TREE_REPORT := $(CHECKS_BUILD)/clock_tree_top_$(CLOCK_TREE_NAME).rpt

.PHONY: clock-tree-top
clock-tree-top:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CLOCK_TREE_REPORT)
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_TILE_LEF=$(TILE_LEF) \
	  CLOCK_TREE_TILE_LIB=$(TILE_SLOW_LIB) CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORT) \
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
