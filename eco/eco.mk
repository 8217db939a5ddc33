# Release 1.1: DEBUG.cull_disable, made as a functional ECO on the routed top of release 1.0.
# The locked RTL and the bench stay as released; the patches below are applied to copies.
CULL_BUILD := build/rtu_top_cull
CULL_SRC := $(CULL_BUILD)/src
CULL_PATCHES := eco/rtu_top_cull_rtl.patch $(wildcard eco/rtu_top_cull_tb.patch)
CULL_BASE_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)
CULL_RTL := $(patsubst %,$(CULL_SRC)/%,$(TOP_RTL))

.PHONY: cull-sources
cull-sources: $(CULL_SRC)/applied

$(CULL_BUILD)/sources.inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# copies of rtl/ and tb/ with the patches of 1.1 applied
$(CULL_SRC)/applied: $(CULL_BUILD)/sources.inputs
	rm -rf $(CULL_SRC)
	mkdir -p $(CULL_SRC)
	cp -r rtl tb $(CULL_SRC)/
	for patch_file in $(CULL_PATCHES); do patch -s -p1 -d $(CULL_SRC) < $$patch_file || exit 1; done
	find $(CULL_SRC) -name '*.orig' -delete
	touch $@

# synthesis of the patched top, as the top of 1.0 is synthesized
$(CULL_BUILD)/synth.inputs: $(CULL_SRC)/applied $(TOP_SDC) $(TOP_SDC_BODY) $(TILE_SLOW_LIB) tools/synth_top.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(CULL_RTL) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(CULL_BUILD)/synth.v: $(CULL_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_SDC),$(CULL_BUILD),$(TILE_SLOW_LIB),$(CULL_RTL))

.PHONY: cull-synth
cull-synth: $(CULL_BUILD)/synth.v

# The start is the routed top of release 1.0 after its ECO stage, copied; the base build is never changed.
CULL_WORK := $(CULL_BUILD)/flow
CULL_RESULTS := $(CULL_WORK)/results/asap7/rtu_top/cull
CULL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/backend.mk) \
            WORK_HOME=$(abspath $(CULL_WORK)) FLOW_VARIANT=cull NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
            $(TOP_TILE_VIEWS) TILE_GDS=$(abspath $(TILE_GDS)) $(LAYOUT_FLOW_TOOL)
CULL_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(foreach memory,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib) \
               $(TILE_SLOW_LIB)

.PHONY: cull-start cull-patch cull-eco cull-final
cull-start: $(CULL_BUILD)/start.def
cull-patch: $(CULL_BUILD)/patch.tcl
cull-eco: $(CULL_BUILD)/eco.odb
cull-final: $(CULL_BUILD)/final.gds

$(CULL_BUILD)/start.inputs: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.sdc
$(CULL_BUILD)/patch.inputs: $(TOP_BUILD)/synth.v $(CULL_BUILD)/synth.v eco/cone_patch.py $(TILE_SLOW_LIB)
$(CULL_BUILD)/eco.inputs: $(CULL_BUILD)/start.odb $(CULL_BUILD)/patch.tcl flow/cull/apply.tcl $(filter %.sdc,$(TOP_ECO_MODES)) $(TOP_SDC_BODY) \
                          $(TOP_BACK_SETTINGS)
$(CULL_BUILD)/final.inputs: $(CULL_BUILD)/eco.odb $(TOP_BACK_SETTINGS) $(TILE_GDS) flow/gds_cells.py
$(CULL_BUILD)/start.inputs $(CULL_BUILD)/patch.inputs $(CULL_BUILD)/eco.inputs $(CULL_BUILD)/final.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(CULL_BUILD)/start.odb $(CULL_BUILD)/start.def &: $(CULL_BUILD)/start.inputs
	cp $(TOP_BUILD)/eco.odb $(CULL_BUILD)/start.odb
	cp $(TOP_BUILD)/eco.sdc $(CULL_BUILD)/start.sdc
	$(call write_def,$(CULL_BUILD)/start.odb,$(CULL_BUILD)/start.def)

# the changed registers and their new cones, found by comparing the two syntheses
$(CULL_BUILD)/patch.tcl: $(CULL_BUILD)/patch.inputs
	$(PYTHON) eco/cone_patch.py $(TOP_BUILD)/synth.v $(CULL_BUILD)/synth.v --liberty $(CULL_LIBERTY) \
	  --prefix eco_cull --tcl $@ --report $(CULL_BUILD)/patch.rpt

# the patch placed and routed on the start database
$(CULL_BUILD)/eco.odb: $(CULL_BUILD)/eco.inputs
	mkdir -p $(CULL_RESULTS)
	$(CULL_FLOW) run RUN_SCRIPT=$(abspath flow/cull/apply.tcl) RUN_LOG_NAME_STEM=5_5_cull ECO_MODES='$(TOP_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(CULL_BUILD)/start.odb) ECO_PATCH=$(abspath $(CULL_BUILD)/patch.tcl) \
	  ECO_RESULT=$(abspath $(CULL_RESULTS)/5_5_cull.odb) ECO_RECORD=$(abspath $(CULL_BUILD)/eco.rpt)
	cp $(CULL_RESULTS)/5_5_cull.odb $@

# final database, DEF, netlist, parasitics and GDS, as for the top of release 1.0
$(CULL_BUILD)/final.gds $(CULL_BUILD)/final.def &: $(CULL_BUILD)/final.inputs
	cp $(CULL_BUILD)/eco.odb $(CULL_RESULTS)/5_route.odb
	cp $(CULL_BUILD)/start.sdc $(CULL_RESULTS)/5_route.sdc
	rm -f $(CULL_BUILD)/final.gds
	$(CULL_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(CULL_RESULTS)/6_final.$$name $(CULL_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(CULL_RESULTS)/6_final.gds --out $(CULL_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_GDS)

# whole-design repair as a check: any repair it would make is a fault of the ECO
.PHONY: cull-repair-check
cull-repair-check: $(CULL_BUILD)/eco.odb
	$(CULL_FLOW) run RUN_SCRIPT=$(abspath flow/cull/repair_check.tcl) RUN_LOG_NAME_STEM=5_6_repair_check \
	  ECO_MODES='$(TOP_ECO_MODES)' ECO_DATABASE=$(abspath $<) ECO_RECORD=$(abspath $(CULL_BUILD)/repair_check.rpt) \
	  > $(CULL_BUILD)/repair_check.log 2>&1 || (tail -5 $(CULL_BUILD)/repair_check.log; exit 1)
	cat $(CULL_BUILD)/repair_check.rpt
