# Release 1.4: the compact top with the APB ready mend. The locked RTL and bench and the patches of releases 1.1
# and 1.3 stay as they are; the mend's patches are applied after them to a copy, and a hunk that does not apply
# stops the build.
COMPACT_SRC := $(TOP_COMPACT_BUILD)/src
COMPACT_PATCHES := eco/rtu_top_compact_rtl.patch $(wildcard eco/rtu_top_compact_tb.patch)
COMPACT_RTL := $(patsubst %,$(COMPACT_SRC)/%,$(TOP_RTL))

.PHONY: compact-sources compact-bench compact-bench-unmended compact-bench-first-mend compact-mutants compact-synth
compact-sources: $(COMPACT_SRC)/applied

$(TOP_COMPACT_BUILD)/sources.inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) $(METAL_PATCHES) $(COMPACT_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$ \
	  && if cmp -s $@.$$ $@; then rm $@.$$; else mv $@.$$ $@; fi

$(COMPACT_SRC)/applied: $(TOP_COMPACT_BUILD)/sources.inputs
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch_file in $(CULL_PATCHES) $(METAL_PATCHES) $(COMPACT_PATCHES); do patch -s -p1 -d $(COMPACT_SRC) < $$patch_file || exit 1; done
	find $(COMPACT_SRC) -name '*.orig' -delete
	touch $@

$(COMPACT_RTL): $(COMPACT_SRC)/applied ;

# testbench, coverage and mutants of the mended top
compact-bench: compact-sources
	$(SIGNOFF) run signoff/rtu_top_compact.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_rtu_top_compact

compact-mutants: compact-sources
	$(SIGNOFF) run signoff/rtu_top_compact.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff/mutants_rtu_top_compact

# The bench of the mend must fail in run reset_apb on the RTL of release 1.3 and on the first mend of release 1.4,
# which loaded the ready register whether or not the master still held the access phase. Each copy of the sources
# takes every patch but the mend's RTL patch, plus the fault's own, and a copy of the configuration points at it.
COMPACT_FAULT_READY := checks/pready_first_mend.patch
COMPACT_OTHER_PATCHES = $(CULL_PATCHES) $(METAL_PATCHES) $(filter-out eco/rtu_top_compact_rtl.patch,$(COMPACT_PATCHES))

# $(1) name, $(2) RTL patches after the others, $(3) what the sources are
define compact_bench_fault
	rm -rf $(TOP_COMPACT_BUILD)/$(1)
	mkdir -p $(TOP_COMPACT_BUILD)/$(1)/src
	cp -r rtl tb $(TOP_COMPACT_BUILD)/$(1)/src/
	for patch_file in $(COMPACT_OTHER_PATCHES) $(2); do patch -s -p1 -d $(TOP_COMPACT_BUILD)/$(1)/src < $$patch_file || exit 1; done
	! cmp -s $(TOP_COMPACT_BUILD)/$(1)/src/rtl/rtu_apb_bridge.sv $(COMPACT_SRC)/rtl/rtu_apb_bridge.sv
	sed 's|$(COMPACT_SRC)/|$(TOP_COMPACT_BUILD)/$(1)/src/|' designs/rtu_top_compact.json > $(TOP_COMPACT_BUILD)/$(1)/design.json
	! grep -q '$(COMPACT_SRC)/' $(TOP_COMPACT_BUILD)/$(1)/design.json
	sed 's|^design = .*|design = "$(TOP_COMPACT_BUILD)/$(1)/design.json"|' signoff/rtu_top_compact.toml > $(TOP_COMPACT_BUILD)/$(1)/rtu_top_compact_$(1).toml
	$(SIGNOFF) run $(TOP_COMPACT_BUILD)/$(1)/rtu_top_compact_$(1).toml -j $(SIGNOFF_CORES) --only bench \
	  --out build/signoff/bench_rtu_top_compact_$(1) > $(TOP_COMPACT_BUILD)/$(1)/bench.log 2>&1; status=$$?; \
	  tail -n 3 $(TOP_COMPACT_BUILD)/$(1)/bench.log; \
	  test $$status -eq 1 && grep -q "FAIL" build/signoff/bench_rtu_top_compact_$(1)/bench/run.test=reset_apb*.log \
	    && echo "compact-bench-$(subst _,-,$(1)): run reset_apb failed on $(3), as it must"
endef

compact-bench-unmended: $(COMPACT_SRC)/applied
	$(call compact_bench_fault,unmended,,the RTL of release 1.3)

compact-bench-first-mend: $(COMPACT_SRC)/applied
	$(call compact_bench_fault,first_mend,eco/rtu_top_compact_rtl.patch $(COMPACT_FAULT_READY),the first mend of release 1.4)

# synthesis of the mended sources, as the spare top is synthesized; the equivalence check compares the mended
# layout with it
$(TOP_COMPACT_BUILD)/synth.inputs: $(COMPACT_SRC)/applied $(TOP_SDC) $(TOP_SDC_BODY) $(TILE_SPARE_SLOW_LIB) tools/synth_top.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(COMPACT_RTL) > $@.$$ \
	  && if cmp -s $@.$$ $@; then rm $@.$$; else mv $@.$$ $@; fi

$(TOP_COMPACT_BUILD)/synth.v: $(TOP_COMPACT_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_SDC),$(TOP_COMPACT_BUILD),$(TILE_SPARE_SLOW_LIB),$(COMPACT_RTL))

compact-synth: $(TOP_COMPACT_BUILD)/synth.v

# The mend is made in metal on the routed base, as the metal-only change of release 1.3: four spare gates of the
# bridge's cluster qualify the ready register's next state with psel and penable and mask the port with the APB
# reset synchronizer's output. Its design reads the base's routed netlist; the layout script changes only pin
# connections and reroutes the nets that they touch.
COMPACT_MEND_RESULTS := $(TOP_COMPACT_WORK)/results/asap7/rtu_top/compact_mend
COMPACT_MEND_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_compact/backend.mk) \
                    WORK_HOME=$(abspath $(TOP_COMPACT_WORK)) FLOW_VARIANT=compact_mend NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                    $(TOP_COMPACT_TILE_VIEWS) TILE_GDS=$(abspath $(TILE_SPARE_GDS)) $(LAYOUT_FLOW_TOOL)

.PHONY: compact-patch compact-mend top-compact-final
compact-patch: $(TOP_COMPACT_BUILD)/patch.tcl
compact-mend: $(TOP_COMPACT_BUILD)/mend.odb
top-compact-final: $(TOP_COMPACT_BUILD)/final.gds

$(TOP_COMPACT_BUILD)/patch.inputs: $(TOP_COMPACT_BUILD)/base.v $(TOP_COMPACT_BUILD)/base.def eco/ready_patch.py eco/metal_patch.py \
                                   $(TILE_SPARE_SLOW_LIB)
$(TOP_COMPACT_BUILD)/mend.inputs: $(TOP_COMPACT_BUILD)/base.odb $(TOP_COMPACT_BUILD)/patch.tcl flow/metal/apply.tcl \
                                  $(filter %.sdc,$(TOP_COMPACT_ECO_MODES)) $(TOP_COMPACT_SDC_BODY) $(TOP_COMPACT_BACK_SETTINGS)
$(TOP_COMPACT_BUILD)/final.inputs: $(TOP_COMPACT_BUILD)/mend.odb $(TOP_COMPACT_BUILD)/base.sdc $(TOP_COMPACT_BACK_SETTINGS) \
                                   $(TILE_SPARE_GDS) flow/gds_cells.py

$(TOP_COMPACT_BUILD)/base.v $(TOP_COMPACT_BUILD)/base.odb $(TOP_COMPACT_BUILD)/base.sdc: $(TOP_COMPACT_BUILD)/base.gds ;

$(TOP_COMPACT_BUILD)/patch.tcl: $(TOP_COMPACT_BUILD)/patch.inputs
	$(PYTHON) eco/ready_patch.py $(TOP_COMPACT_BUILD)/base.v --def $(TOP_COMPACT_BUILD)/base.def --liberty $(METAL_LIBERTY) \
	  --tcl $@ --report $(TOP_COMPACT_BUILD)/patch.rpt

$(TOP_COMPACT_BUILD)/mend.odb: $(TOP_COMPACT_BUILD)/mend.inputs
	mkdir -p $(COMPACT_MEND_RESULTS)
	$(COMPACT_MEND_FLOW) run RUN_SCRIPT=$(abspath flow/metal/apply.tcl) RUN_LOG_NAME_STEM=6_0_mend ECO_MODES='$(TOP_COMPACT_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TOP_COMPACT_BUILD)/base.odb) ECO_PATCH=$(abspath $(TOP_COMPACT_BUILD)/patch.tcl) \
	  ECO_RESULT=$(abspath $(COMPACT_MEND_RESULTS)/6_0_mend.odb) ECO_RECORD=$(abspath $(TOP_COMPACT_BUILD)/mend.rpt)
	cp $(COMPACT_MEND_RESULTS)/6_0_mend.odb $@

# final database, DEF, netlist, parasitics and GDS from the mended database, which stands in for the filled one
$(TOP_COMPACT_BUILD)/final.gds $(TOP_COMPACT_BUILD)/final.def &: $(TOP_COMPACT_BUILD)/final.inputs
	cp $(TOP_COMPACT_BUILD)/mend.odb $(COMPACT_MEND_RESULTS)/6_1_fill.odb
	cp $(TOP_COMPACT_BUILD)/base.sdc $(COMPACT_MEND_RESULTS)/6_1_fill.sdc
	cp $(TOP_COMPACT_BUILD)/base.sdc $(COMPACT_MEND_RESULTS)/5_route.sdc
	rm -f $(TOP_COMPACT_BUILD)/final.gds
	$(COMPACT_MEND_FLOW) do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(COMPACT_MEND_RESULTS)/6_final.$$name $(TOP_COMPACT_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(COMPACT_MEND_RESULTS)/6_final.gds --out $(TOP_COMPACT_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_SPARE_GDS)
