# Release 1.3: COUNT_FREEZE and ID 0x52545503, made in metal and via layers on the routed spare base
# (rtu_top_spare). The locked RTL and bench stay as released; the patches of release 1.1 and then those of the
# metal-only change are applied to a copy, and a hunk that does not apply stops the build.
METAL_BUILD := build/rtu_top_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/rtu_top_metal_rtl.patch $(wildcard eco/rtu_top_metal_tb.patch)
METAL_RTL := $(patsubst %,$(METAL_SRC)/%,$(TOP_RTL))

.PHONY: metal-sources metal-bench metal-mutants
metal-sources: $(METAL_SRC)/applied

$(METAL_BUILD)/sources.inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) $(METAL_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(METAL_SRC)/applied: $(METAL_BUILD)/sources.inputs
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch_file in $(CULL_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch_file || exit 1; done
	find $(METAL_SRC) -name '*.orig' -delete
	touch $@

$(METAL_RTL): $(METAL_SRC)/applied ;

# testbench, coverage and mutants of the metal-only change on its patched copy of the sources
metal-bench: metal-sources
	$(SIGNOFF) run signoff/rtu_top_metal.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_rtu_top_metal

metal-mutants: metal-sources
	$(SIGNOFF) run signoff/rtu_top_metal.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff/mutants_rtu_top_metal

# synthesis of the patched sources, as the spare top is synthesized; the equivalence check compares the changed
# layout with it
$(METAL_BUILD)/synth.inputs: $(METAL_SRC)/applied $(TOP_SDC) $(TOP_SDC_BODY) $(TILE_SPARE_SLOW_LIB) tools/synth_top.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(METAL_RTL) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_SDC),$(METAL_BUILD),$(TILE_SPARE_SLOW_LIB),$(METAL_RTL))

# The change is made on the routed spare base. Its design reads the base's routed netlist and spares; the layout
# script changes only pin connections and reroutes the nets that they touch.
METAL_WORK := $(METAL_BUILD)/flow
METAL_RESULTS := $(METAL_WORK)/results/asap7/rtu_top/metal
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_spare/backend.mk) \
             WORK_HOME=$(abspath $(METAL_WORK)) FLOW_VARIANT=metal NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
             $(TOP_SPARE_TILE_VIEWS) TILE_GDS=$(abspath $(TILE_SPARE_GDS)) $(LAYOUT_FLOW_TOOL)
METAL_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                $(foreach memory,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib) \
                $(TILE_SPARE_SLOW_LIB)

.PHONY: metal-synth metal-patch metal-eco metal-final
metal-synth: $(METAL_BUILD)/synth.v
metal-patch: $(METAL_BUILD)/patch.tcl
metal-eco: $(METAL_BUILD)/eco.odb
metal-final: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/patch.inputs: $(TOP_SPARE_BUILD)/final.v $(TOP_SPARE_BUILD)/final.def $(TOP_SPARE_BUILD)/spares.txt eco/metal_patch.py \
                             $(TILE_SPARE_SLOW_LIB)
$(METAL_BUILD)/eco.inputs: $(TOP_SPARE_BUILD)/final.odb $(METAL_BUILD)/patch.tcl flow/metal/apply.tcl $(filter %.sdc,$(TOP_ECO_MODES)) \
                           $(TOP_SDC_BODY) $(TOP_SPARE_BACK_SETTINGS)
$(METAL_BUILD)/final.inputs: $(METAL_BUILD)/eco.odb $(TOP_SPARE_BUILD)/final.sdc $(TOP_SPARE_BACK_SETTINGS) $(TILE_SPARE_GDS) \
                             flow/gds_cells.py
$(METAL_BUILD)/patch.inputs $(METAL_BUILD)/eco.inputs $(METAL_BUILD)/final.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(METAL_BUILD)/patch.tcl: $(METAL_BUILD)/patch.inputs
	$(PYTHON) eco/metal_patch.py $(TOP_SPARE_BUILD)/final.v --def $(TOP_SPARE_BUILD)/final.def \
	  --spares $(TOP_SPARE_BUILD)/spares.txt --liberty $(METAL_LIBERTY) --tcl $@ --report $(METAL_BUILD)/patch.rpt

$(METAL_BUILD)/eco.odb: $(METAL_BUILD)/eco.inputs
	mkdir -p $(METAL_RESULTS)
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath flow/metal/apply.tcl) RUN_LOG_NAME_STEM=6_0_metal ECO_MODES='$(TOP_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TOP_SPARE_BUILD)/final.odb) ECO_PATCH=$(abspath $(METAL_BUILD)/patch.tcl) \
	  ECO_RESULT=$(abspath $(METAL_RESULTS)/6_0_metal.odb) ECO_RECORD=$(abspath $(METAL_BUILD)/eco.rpt)
	cp $(METAL_RESULTS)/6_0_metal.odb $@

# final database, DEF, netlist, parasitics and GDS from the changed database, which stands in for the filled one
$(METAL_BUILD)/final.gds $(METAL_BUILD)/final.def &: $(METAL_BUILD)/final.inputs
	cp $(METAL_BUILD)/eco.odb $(METAL_RESULTS)/6_1_fill.odb
	cp $(TOP_SPARE_BUILD)/final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(TOP_SPARE_BUILD)/final.sdc $(METAL_RESULTS)/5_route.sdc
	rm -f $(METAL_BUILD)/final.gds
	$(METAL_FLOW) do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(METAL_RESULTS)/6_final.$$name $(METAL_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(METAL_RESULTS)/6_final.gds --out $(METAL_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_SPARE_GDS)
