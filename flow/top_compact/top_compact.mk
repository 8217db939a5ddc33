# The compact top of release 1.4: two columns of four spare tiles (flow/top_compact), laid out afresh from the
# synthesis of the sources of release 1.3 on the spare tile's views, in a build folder and flow variant of its
# own. The scripts of release 1.0 that it shares (settings, power grid, scan, placement report and the later
# stages' hooks) are read unchanged; its floorplan, macro and pin scripts are its own.
TOP_COMPACT_BUILD := build/rtu_top_compact
TOP_COMPACT_WORK := $(TOP_COMPACT_BUILD)/flow
TOP_COMPACT_RESULTS := $(TOP_COMPACT_WORK)/results/asap7/rtu_top/compact
TOP_COMPACT_REPORTS := $(TOP_COMPACT_WORK)/reports/asap7/rtu_top/compact
TOP_COMPACT_SYNTH := $(METAL_BUILD)/synth.v
TOP_COMPACT_SDC := constraints/rtu_top.sdc
TOP_COMPACT_SDC_BODY := $(TOP_SDC_BODY) constraints/rtu_top_shift.sdc
TOP_COMPACT_SETTINGS := flow/top_compact/config.mk flow/top_compact/settings.mk
TOP_COMPACT_SCRIPTS := $(addprefix flow/top/,config.mk pdn.tcl scan.tcl place_report.tcl) $(TOP_COMPACT_SETTINGS) \
                       $(addprefix flow/top_compact/,floorplan.tcl macros.tcl pins.tcl pre_place.tcl operand_sites.tcl operand_taps.tcl bus_blocks.tcl \
                         post_place.tcl operand_tap_sites.tcl) flow/spare/spares.tcl

# The spare tile's abstract allows only R0. Column A stands mirrored (MY), so the compact top reads a copy that
# allows the mirror and differs in nothing else; the tile's own views stay as they are.
TOP_COMPACT_TILE_LEF := $(TOP_COMPACT_BUILD)/tile/rtu_tile.lef
TOP_COMPACT_TILE_VIEWS := TILE_LEF=$(abspath $(TOP_COMPACT_TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_SPARE_SLOW_LIB)) \
                          TILE_FAST_LIB=$(abspath $(TILE_SPARE_FAST_LIB))

.PHONY: top-compact-tile-lef
top-compact-tile-lef: $(TOP_COMPACT_TILE_LEF)
$(TOP_COMPACT_TILE_LEF): $(TILE_SPARE_LEF)
	mkdir -p $(@D)
	sed '/^  CLASS BLOCK ;$$/a\  SYMMETRY X Y ;' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^[<>]')" = 1 && grep -q '^>   SYMMETRY X Y ;$$' <(diff $< $@.tmp) \
	  || { rm -f $@.tmp; echo "the tile's abstract has no single CLASS BLOCK line to add the symmetry to"; exit 1; }
	mv $@.tmp $@

TOP_COMPACT_FLOW = SPARE_REPORT=$(abspath $(TOP_COMPACT_RESULTS))/spares.txt $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_compact/config.mk) \
                WORK_HOME=$(abspath $(TOP_COMPACT_WORK)) FLOW_VARIANT=compact NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                $(TOP_COMPACT_TILE_VIEWS) $(LAYOUT_FLOW_TOOL)
TOP_COMPACT_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_compact/backend.mk) \
                     WORK_HOME=$(abspath $(TOP_COMPACT_WORK)) FLOW_VARIANT=compact NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                     $(TOP_COMPACT_TILE_VIEWS) TILE_GDS=$(abspath $(TILE_SPARE_GDS)) $(LAYOUT_FLOW_TOOL)
TOP_COMPACT_BACK_SETTINGS := $(filter-out $(TILE_SLOW_LIB) $(TILE_FAST_LIB),$(TOP_BACK_SETTINGS)) $(TILE_SPARE_SLOW_LIB) \
                          $(TILE_SPARE_FAST_LIB) $(TOP_COMPACT_SETTINGS) flow/top_compact/backend.mk flow/top_compact/global_route.tcl
TOP_COMPACT_ECO_MODES := $(TOP_ECO_MODES)

.PHONY: top-compact-floorplan top-compact-place top-compact-cts top-compact-grt top-compact-route top-compact-eco top-compact-base
top-compact-floorplan: $(TOP_COMPACT_BUILD)/floorplan.odb
top-compact-place: $(TOP_COMPACT_BUILD)/place.odb
top-compact-cts: $(TOP_COMPACT_BUILD)/cts.odb
top-compact-grt: $(TOP_COMPACT_BUILD)/grt.odb
top-compact-route: $(TOP_COMPACT_BUILD)/route.odb
top-compact-eco: $(TOP_COMPACT_BUILD)/eco.odb
top-compact-base: $(TOP_COMPACT_BUILD)/base.gds

$(TOP_COMPACT_BUILD)/floorplan.inputs: $(TOP_COMPACT_SYNTH) $(TOP_COMPACT_SDC) $(TOP_COMPACT_SDC_BODY) $(TOP_COMPACT_SCRIPTS) $(TOP_COMPACT_TILE_LEF) $(TILE_SPARE_SLOW_LIB) $(TILE_SPARE_FAST_LIB)
$(TOP_COMPACT_BUILD)/place.inputs: $(TOP_COMPACT_BUILD)/floorplan.def $(TOP_COMPACT_SDC) $(TOP_COMPACT_SDC_BODY) $(TOP_COMPACT_SCRIPTS) $(TILE_SPARE_SLOW_LIB) $(TILE_SPARE_FAST_LIB)
$(TOP_COMPACT_BUILD)/cts.inputs: $(TOP_COMPACT_BUILD)/place.def $(TOP_COMPACT_SDC) $(TOP_COMPACT_SDC_BODY) $(TOP_COMPACT_BACK_SETTINGS) \
                         $(addprefix flow/top/,scan_enable.tcl memory_clocks.tcl post_cts.tcl)
$(TOP_COMPACT_BUILD)/grt.inputs: $(TOP_COMPACT_BUILD)/cts.def $(TOP_COMPACT_BACK_SETTINGS)
$(TOP_COMPACT_BUILD)/route.inputs: $(TOP_COMPACT_BUILD)/grt.def $(TOP_COMPACT_BACK_SETTINGS)
$(TOP_COMPACT_BUILD)/eco.inputs: $(TOP_COMPACT_BUILD)/route.def $(filter %.sdc,$(TOP_COMPACT_ECO_MODES)) $(TOP_COMPACT_SDC_BODY) flow/eco.tcl $(TOP_COMPACT_BACK_SETTINGS)
$(TOP_COMPACT_BUILD)/base.inputs: $(TOP_COMPACT_BUILD)/eco.def $(TOP_COMPACT_BACK_SETTINGS) $(TILE_SPARE_GDS) flow/gds_cells.py
$(TOP_COMPACT_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.tmp \
	  && if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(TOP_COMPACT_BUILD)/floorplan.odb $(TOP_COMPACT_BUILD)/floorplan.def &: $(TOP_COMPACT_BUILD)/floorplan.inputs
	mkdir -p $(TOP_COMPACT_RESULTS)
	cp $(TOP_COMPACT_SYNTH) $(TOP_COMPACT_RESULTS)/1_2_yosys.v
	cp $(TOP_COMPACT_SDC) $(TOP_COMPACT_RESULTS)/1_2_yosys.sdc
	$(TOP_COMPACT_FLOW) do-1_synth do-floorplan
	cp $(TOP_COMPACT_RESULTS)/2_floorplan.odb $(TOP_COMPACT_BUILD)/floorplan.odb
	cp $(TOP_COMPACT_RESULTS)/2_floorplan.sdc $(TOP_COMPACT_BUILD)/floorplan.sdc
	$(call write_def,$(TOP_COMPACT_BUILD)/floorplan.odb,$(TOP_COMPACT_BUILD)/floorplan.def)

$(TOP_COMPACT_BUILD)/place.odb $(TOP_COMPACT_BUILD)/place.def &: $(TOP_COMPACT_BUILD)/place.inputs
	cp $(TOP_COMPACT_BUILD)/floorplan.odb $(TOP_COMPACT_RESULTS)/2_floorplan.odb
	cp $(TOP_COMPACT_BUILD)/floorplan.sdc $(TOP_COMPACT_RESULTS)/2_floorplan.sdc
	$(TOP_COMPACT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_COMPACT_RESULTS)/3_3_place_gp.odb $(TOP_COMPACT_BUILD)/place.odb
	cp $(TOP_COMPACT_RESULTS)/spares.txt $(TOP_COMPACT_BUILD)/spares.txt
	$(TOP_COMPACT_FLOW) run RUN_SCRIPT=$(abspath flow/top/place_report.tcl) CORNERS=slow
	cp $(TOP_COMPACT_REPORTS)/3_top_slow.rpt $(TOP_COMPACT_BUILD)/place_timing.rpt
	$(call write_def,$(TOP_COMPACT_BUILD)/place.odb,$(TOP_COMPACT_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TOP_COMPACT_BUILD)/cts.odb $(TOP_COMPACT_BUILD)/cts.def &: $(TOP_COMPACT_BUILD)/cts.inputs
	cp $(TOP_COMPACT_BUILD)/place.odb $(TOP_COMPACT_RESULTS)/3_3_place_gp.odb
	cp $(TOP_COMPACT_BUILD)/floorplan.sdc $(TOP_COMPACT_RESULTS)/2_floorplan.sdc
	$(TOP_COMPACT_BACK_FLOW) $(TOP_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TOP_COMPACT_RESULTS)/4_cts.odb $(TOP_COMPACT_BUILD)/cts.odb
	cp $(TOP_COMPACT_RESULTS)/4_cts.sdc $(TOP_COMPACT_BUILD)/cts.sdc
	$(call write_def,$(TOP_COMPACT_BUILD)/cts.odb,$(TOP_COMPACT_BUILD)/cts.def)

# global route with repair
$(TOP_COMPACT_BUILD)/grt.odb $(TOP_COMPACT_BUILD)/grt.def &: $(TOP_COMPACT_BUILD)/grt.inputs
	cp $(TOP_COMPACT_BUILD)/cts.odb $(TOP_COMPACT_RESULTS)/4_cts.odb
	cp $(TOP_COMPACT_BUILD)/cts.sdc $(TOP_COMPACT_RESULTS)/4_cts.sdc
	$(TOP_COMPACT_BACK_FLOW) do-5_1_grt
	cp $(TOP_COMPACT_RESULTS)/5_1_grt.odb $(TOP_COMPACT_BUILD)/grt.odb
	cp $(TOP_COMPACT_RESULTS)/5_1_grt.sdc $(TOP_COMPACT_BUILD)/grt.sdc
	$(call write_def,$(TOP_COMPACT_BUILD)/grt.odb,$(TOP_COMPACT_BUILD)/grt.def)

# detailed route, antennas and filler cells
$(TOP_COMPACT_BUILD)/route.odb $(TOP_COMPACT_BUILD)/route.def &: $(TOP_COMPACT_BUILD)/route.inputs
	cp $(TOP_COMPACT_BUILD)/grt.odb $(TOP_COMPACT_RESULTS)/5_1_grt.odb
	cp $(TOP_COMPACT_BUILD)/grt.sdc $(TOP_COMPACT_RESULTS)/5_1_grt.sdc
	$(TOP_COMPACT_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_COMPACT_RESULTS)/5_route.odb $(TOP_COMPACT_BUILD)/route.odb
	cp $(TOP_COMPACT_RESULTS)/5_route.sdc $(TOP_COMPACT_BUILD)/route.sdc
	$(call write_def,$(TOP_COMPACT_BUILD)/route.odb,$(TOP_COMPACT_BUILD)/route.def)

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TOP_COMPACT_BUILD)/eco.odb $(TOP_COMPACT_BUILD)/eco.def $(TOP_COMPACT_BUILD)/eco.sdc &: $(TOP_COMPACT_BUILD)/eco.inputs
	$(TOP_COMPACT_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TOP_COMPACT_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TOP_COMPACT_BUILD)/route.odb) ECO_RESULT=$(abspath $(TOP_COMPACT_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TOP_COMPACT_BUILD)/eco.rpt)
	cp $(TOP_COMPACT_RESULTS)/5_4_eco.odb $(TOP_COMPACT_BUILD)/eco.odb
	cp $(TOP_COMPACT_BUILD)/route.sdc $(TOP_COMPACT_BUILD)/eco.sdc
	$(call write_def,$(TOP_COMPACT_BUILD)/eco.odb,$(TOP_COMPACT_BUILD)/eco.def)

# base database, DEF, netlist, parasitics and GDS with the tiles merged in, on which the mend is made in metal
# (eco/compact.mk)
# The merge adds the tile's copies of the library cells and vias to the cells of the same name already loaded, so
# every cell that two files define is cut back to one definition.
$(TOP_COMPACT_BUILD)/base.gds $(TOP_COMPACT_BUILD)/base.def &: $(TOP_COMPACT_BUILD)/base.inputs
	cp $(TOP_COMPACT_BUILD)/eco.odb $(TOP_COMPACT_RESULTS)/5_route.odb
	cp $(TOP_COMPACT_BUILD)/eco.sdc $(TOP_COMPACT_RESULTS)/5_route.sdc
	rm -f $(TOP_COMPACT_BUILD)/base.gds
	$(TOP_COMPACT_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TOP_COMPACT_RESULTS)/6_final.$$name $(TOP_COMPACT_BUILD)/base.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TOP_COMPACT_RESULTS)/6_final.gds --out $(TOP_COMPACT_BUILD)/base.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_SPARE_GDS)


# the placed top's estimated wires at the slow corner, after repair, detailed placement and the tree, for flat
# timing of the operand bus with ideal clocks before routing (make flat-timing CHECK_TOP=rtu_top_compact
# FLAT_STAGE=estimate)
.PHONY: top-compact-estimate
top-compact-estimate: $(TOP_COMPACT_BUILD)/cts.odb
	$(TOP_COMPACT_FLOW) run RUN_SCRIPT=$(abspath flow/top_compact/estimate.tcl) CORNERS=slow \
	  ESTIMATE_DATABASE=$(abspath $(TOP_COMPACT_BUILD)/cts.odb) ESTIMATE_PARASITICS=$(abspath $(TOP_COMPACT_BUILD)/estimate) \
	  RUN_LOG_NAME_STEM=4_estimate
	test -s $(TOP_COMPACT_BUILD)/estimate/SS.spef

# the configuration and design checks of the compact top, which need only the sources (CI)
.PHONY: compact-design
compact-design: compact-sources
	$(SIGNOFF) run signoff/rtu_top_compact.toml -j $(SIGNOFF_CORES) --only lock,design --out build/signoff/design_rtu_top_compact
