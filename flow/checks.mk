CHECKS_BUILD := build/checks
CHECK_MEMORIES := fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
CHECK_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(TILE_LEF)

.PHONY: scan-shift-tile scan-shift-top flat-timing

# netlists of the layouts, written from their DEF
# The DEF is read as it stands and is no prerequisite, so that a check never starts a layout run.
$(CHECKS_BUILD)/rtu_tile_%.v: FORCE
	test -f $(TILE_BUILD)/$*.def
	mkdir -p $(@D)
	MACRO_LEFS= DEF_FILE=$(TILE_BUILD)/$*.def NETLIST_FILE=$@ \
	  openroad -exit -threads 1 checks/write_netlist.tcl > $@.log 2>&1

$(CHECKS_BUILD)/rtu_top_%.v: FORCE
	test -f $(TOP_BUILD)/$*.def
	mkdir -p $(@D)
	MACRO_LEFS='$(CHECK_MACRO_LEFS)' DEF_FILE=$(TOP_BUILD)/$*.def NETLIST_FILE=$@ \
	  openroad -exit -threads 1 checks/write_netlist.tcl > $@.log 2>&1

# scan shift through every chain
SCAN_TILE_STAGE ?= final
SCAN_TOP_STAGE ?= final
SCAN_TILE_NETLIST := $(CHECKS_BUILD)/rtu_tile_$(SCAN_TILE_STAGE).v
SCAN_TOP_NETLIST := $(CHECKS_BUILD)/rtu_top_$(SCAN_TOP_STAGE).v

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) checks/scan_shift.py --top rtu_tile --work $(CHECKS_BUILD)/scan_tile_$(SCAN_TILE_STAGE) $<

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(PYTHON) checks/scan_shift.py --top rtu_top --work $(CHECKS_BUILD)/scan_top_$(SCAN_TOP_STAGE) $^

# flat timing of the top with the eight tiles
# FLAT_STAGE = final reads sign-off's netlists and parasitics of both levels. FLAT_STAGE = place reads the
# placed layouts without parasitics, and serves only until both levels are routed.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),place)
FLAT_TILE_NETLIST ?= $(CHECKS_BUILD)/rtu_tile_place.v
FLAT_TOP_NETLIST ?= $(CHECKS_BUILD)/rtu_top_place.v
FLAT_TILE_PARASITICS ?=
FLAT_TOP_PARASITICS ?=
else
FLAT_TILE_NETLIST ?= build/signoff/rtu_tile/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/rtu_top/layout/final.v
FLAT_TILE_PARASITICS ?= build/signoff/rtu_tile/parasitics
FLAT_TOP_PARASITICS ?= build/signoff/rtu_top/parasitics
endif
FLAT_WORK := $(CHECKS_BUILD)/flat_$(FLAT_STAGE)
FLAT_THREADS ?= 4
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS)
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)
	mkdir -p $(FLAT_WORK)
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_REPORT=$(FLAT_WORK)/$*.rpt \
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
