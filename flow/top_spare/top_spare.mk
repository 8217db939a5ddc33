# The spare top of release 1.3: the scripts of release 1.0 with spare cells placed after global placement
# (flow/top_spare), the sources of release 1.1 synthesized afresh, and the spare tile's views, in a build folder and
# flow variant of its own.
TOP_SPARE_BUILD := build/rtu_top_spare
TOP_SPARE_WORK := $(TOP_SPARE_BUILD)/flow
TOP_SPARE_RESULTS := $(TOP_SPARE_WORK)/results/asap7/rtu_top/spare
TOP_SPARE_REPORTS := $(TOP_SPARE_WORK)/reports/asap7/rtu_top/spare
TOP_SPARE_SDC := constraints/rtu_top.sdc
TOP_SPARE_SDC_BODY := $(TOP_SDC_BODY) constraints/rtu_top_shift.sdc
TOP_SPARE_SETTINGS := flow/top_spare/config.mk flow/top_spare/settings.mk
TOP_SPARE_SCRIPTS := $(TOP_SCRIPTS) $(TOP_SPARE_SETTINGS) flow/top_spare/post_place.tcl flow/spare/spares.tcl

TILE_SPARE_LEF := $(TILE_SPARE_VIEWS)/rtu_tile.lef
TILE_SPARE_SLOW_LIB := $(TILE_SPARE_VIEWS)/rtu_tile_slow.lib
TILE_SPARE_FAST_LIB := $(TILE_SPARE_VIEWS)/rtu_tile_fast.lib
TILE_SPARE_GDS := $(TILE_SPARE_BUILD)/final.gds
TOP_SPARE_TILE_VIEWS := TILE_LEF=$(abspath $(TILE_SPARE_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_SPARE_SLOW_LIB)) \
                       TILE_FAST_LIB=$(abspath $(TILE_SPARE_FAST_LIB))

TOP_SPARE_FLOW = SPARE_REPORT=$(abspath $(TOP_SPARE_RESULTS))/spares.txt $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_spare/config.mk) \
                WORK_HOME=$(abspath $(TOP_SPARE_WORK)) FLOW_VARIANT=spare NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                $(TOP_SPARE_TILE_VIEWS) $(LAYOUT_FLOW_TOOL)
TOP_SPARE_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_spare/backend.mk) \
                     WORK_HOME=$(abspath $(TOP_SPARE_WORK)) FLOW_VARIANT=spare NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                     $(TOP_SPARE_TILE_VIEWS) TILE_GDS=$(abspath $(TILE_SPARE_GDS)) $(LAYOUT_FLOW_TOOL)
TOP_SPARE_BACK_SETTINGS := $(filter-out $(TILE_SLOW_LIB) $(TILE_FAST_LIB),$(TOP_BACK_SETTINGS)) $(TILE_SPARE_SLOW_LIB) \
                          $(TILE_SPARE_FAST_LIB) $(TOP_SPARE_SETTINGS) flow/top_spare/backend.mk
TOP_SPARE_ECO_MODES := $(TOP_ECO_MODES)

.PHONY: top-spare-synth top-spare-floorplan top-spare-place top-spare-cts top-spare-grt top-spare-route top-spare-eco top-spare-final
top-spare-synth: $(TOP_SPARE_BUILD)/synth.v
top-spare-floorplan: $(TOP_SPARE_BUILD)/floorplan.odb
top-spare-place: $(TOP_SPARE_BUILD)/place.odb
top-spare-cts: $(TOP_SPARE_BUILD)/cts.odb
top-spare-grt: $(TOP_SPARE_BUILD)/grt.odb
top-spare-route: $(TOP_SPARE_BUILD)/route.odb
top-spare-eco: $(TOP_SPARE_BUILD)/eco.odb
top-spare-final: $(TOP_SPARE_BUILD)/final.gds

$(TOP_SPARE_BUILD)/synth.inputs: $(CULL_SRC)/applied $(CULL_RTL) $(TOP_SPARE_SDC) $(TOP_SPARE_SDC_BODY) $(TILE_SPARE_SLOW_LIB) tools/synth_top.tcl
$(TOP_SPARE_BUILD)/floorplan.inputs: $(TOP_SPARE_BUILD)/synth.v $(TOP_SPARE_SDC) $(TOP_SPARE_SDC_BODY) $(TOP_SPARE_SCRIPTS) $(TILE_SPARE_LEF) $(TILE_SPARE_SLOW_LIB) $(TILE_SPARE_FAST_LIB)
$(TOP_SPARE_BUILD)/place.inputs: $(TOP_SPARE_BUILD)/floorplan.def $(TOP_SPARE_SDC) $(TOP_SPARE_SDC_BODY) $(TOP_SPARE_SCRIPTS) $(TILE_SPARE_SLOW_LIB) $(TILE_SPARE_FAST_LIB)
$(TOP_SPARE_BUILD)/cts.inputs: $(TOP_SPARE_BUILD)/place.def $(TOP_SPARE_SDC) $(TOP_SPARE_SDC_BODY) $(TOP_SPARE_BACK_SETTINGS) \
                         $(addprefix flow/top/,scan_enable.tcl memory_clocks.tcl post_cts.tcl)
$(TOP_SPARE_BUILD)/grt.inputs: $(TOP_SPARE_BUILD)/cts.def $(TOP_SPARE_BACK_SETTINGS)
$(TOP_SPARE_BUILD)/route.inputs: $(TOP_SPARE_BUILD)/grt.def $(TOP_SPARE_BACK_SETTINGS)
$(TOP_SPARE_BUILD)/eco.inputs: $(TOP_SPARE_BUILD)/route.def $(filter %.sdc,$(TOP_SPARE_ECO_MODES)) $(TOP_SPARE_SDC_BODY) flow/eco.tcl $(TOP_SPARE_BACK_SETTINGS)
$(TOP_SPARE_BUILD)/final.inputs: $(TOP_SPARE_BUILD)/eco.def $(TOP_SPARE_BACK_SETTINGS) $(TILE_SPARE_GDS) flow/gds_cells.py
$(TOP_SPARE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TOP_SPARE_BUILD)/synth.v: $(TOP_SPARE_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_SPARE_SDC),$(TOP_SPARE_BUILD),$(TILE_SPARE_SLOW_LIB),$(CULL_RTL))

$(TOP_SPARE_BUILD)/floorplan.odb $(TOP_SPARE_BUILD)/floorplan.def &: $(TOP_SPARE_BUILD)/floorplan.inputs
	mkdir -p $(TOP_SPARE_RESULTS)
	cp $(TOP_SPARE_BUILD)/synth.v $(TOP_SPARE_RESULTS)/1_2_yosys.v
	cp $(TOP_SPARE_SDC) $(TOP_SPARE_RESULTS)/1_2_yosys.sdc
	$(TOP_SPARE_FLOW) do-1_synth do-floorplan
	cp $(TOP_SPARE_RESULTS)/2_floorplan.odb $(TOP_SPARE_BUILD)/floorplan.odb
	cp $(TOP_SPARE_RESULTS)/2_floorplan.sdc $(TOP_SPARE_BUILD)/floorplan.sdc
	$(call write_def,$(TOP_SPARE_BUILD)/floorplan.odb,$(TOP_SPARE_BUILD)/floorplan.def)

$(TOP_SPARE_BUILD)/place.odb $(TOP_SPARE_BUILD)/place.def &: $(TOP_SPARE_BUILD)/place.inputs
	cp $(TOP_SPARE_BUILD)/floorplan.odb $(TOP_SPARE_RESULTS)/2_floorplan.odb
	cp $(TOP_SPARE_BUILD)/floorplan.sdc $(TOP_SPARE_RESULTS)/2_floorplan.sdc
	$(TOP_SPARE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_SPARE_RESULTS)/3_3_place_gp.odb $(TOP_SPARE_BUILD)/place.odb
	cp $(TOP_SPARE_RESULTS)/spares.txt $(TOP_SPARE_BUILD)/spares.txt
	$(TOP_SPARE_FLOW) run RUN_SCRIPT=$(abspath flow/top/place_report.tcl) CORNERS=slow
	cp $(TOP_SPARE_REPORTS)/3_top_slow.rpt $(TOP_SPARE_BUILD)/place_timing.rpt
	$(call write_def,$(TOP_SPARE_BUILD)/place.odb,$(TOP_SPARE_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TOP_SPARE_BUILD)/cts.odb $(TOP_SPARE_BUILD)/cts.def &: $(TOP_SPARE_BUILD)/cts.inputs
	cp $(TOP_SPARE_BUILD)/place.odb $(TOP_SPARE_RESULTS)/3_3_place_gp.odb
	cp $(TOP_SPARE_BUILD)/floorplan.sdc $(TOP_SPARE_RESULTS)/2_floorplan.sdc
	$(TOP_SPARE_BACK_FLOW) $(TOP_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TOP_SPARE_RESULTS)/4_cts.odb $(TOP_SPARE_BUILD)/cts.odb
	cp $(TOP_SPARE_RESULTS)/4_cts.sdc $(TOP_SPARE_BUILD)/cts.sdc
	$(call write_def,$(TOP_SPARE_BUILD)/cts.odb,$(TOP_SPARE_BUILD)/cts.def)

# global route with repair
$(TOP_SPARE_BUILD)/grt.odb $(TOP_SPARE_BUILD)/grt.def &: $(TOP_SPARE_BUILD)/grt.inputs
	cp $(TOP_SPARE_BUILD)/cts.odb $(TOP_SPARE_RESULTS)/4_cts.odb
	cp $(TOP_SPARE_BUILD)/cts.sdc $(TOP_SPARE_RESULTS)/4_cts.sdc
	$(TOP_SPARE_BACK_FLOW) do-5_1_grt
	cp $(TOP_SPARE_RESULTS)/5_1_grt.odb $(TOP_SPARE_BUILD)/grt.odb
	cp $(TOP_SPARE_RESULTS)/5_1_grt.sdc $(TOP_SPARE_BUILD)/grt.sdc
	$(call write_def,$(TOP_SPARE_BUILD)/grt.odb,$(TOP_SPARE_BUILD)/grt.def)

# detailed route, antennas and filler cells
$(TOP_SPARE_BUILD)/route.odb $(TOP_SPARE_BUILD)/route.def &: $(TOP_SPARE_BUILD)/route.inputs
	cp $(TOP_SPARE_BUILD)/grt.odb $(TOP_SPARE_RESULTS)/5_1_grt.odb
	cp $(TOP_SPARE_BUILD)/grt.sdc $(TOP_SPARE_RESULTS)/5_1_grt.sdc
	$(TOP_SPARE_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_SPARE_RESULTS)/5_route.odb $(TOP_SPARE_BUILD)/route.odb
	cp $(TOP_SPARE_RESULTS)/5_route.sdc $(TOP_SPARE_BUILD)/route.sdc
	$(call write_def,$(TOP_SPARE_BUILD)/route.odb,$(TOP_SPARE_BUILD)/route.def)

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TOP_SPARE_BUILD)/eco.odb $(TOP_SPARE_BUILD)/eco.def $(TOP_SPARE_BUILD)/eco.sdc &: $(TOP_SPARE_BUILD)/eco.inputs
	$(TOP_SPARE_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TOP_SPARE_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TOP_SPARE_BUILD)/route.odb) ECO_RESULT=$(abspath $(TOP_SPARE_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TOP_SPARE_BUILD)/eco.rpt)
	cp $(TOP_SPARE_RESULTS)/5_4_eco.odb $(TOP_SPARE_BUILD)/eco.odb
	cp $(TOP_SPARE_BUILD)/route.sdc $(TOP_SPARE_BUILD)/eco.sdc
	$(call write_def,$(TOP_SPARE_BUILD)/eco.odb,$(TOP_SPARE_BUILD)/eco.def)

# final database, DEF, netlist, parasitics and GDS with the tiles merged in
# The merge adds the tile's copies of the library cells and vias to the cells of the same name already loaded, so
# every cell that two files define is cut back to one definition.
$(TOP_SPARE_BUILD)/final.gds $(TOP_SPARE_BUILD)/final.def &: $(TOP_SPARE_BUILD)/final.inputs
	cp $(TOP_SPARE_BUILD)/eco.odb $(TOP_SPARE_RESULTS)/5_route.odb
	cp $(TOP_SPARE_BUILD)/eco.sdc $(TOP_SPARE_RESULTS)/5_route.sdc
	rm -f $(TOP_SPARE_BUILD)/final.gds
	$(TOP_SPARE_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TOP_SPARE_RESULTS)/6_final.$$name $(TOP_SPARE_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TOP_SPARE_RESULTS)/6_final.gds --out $(TOP_SPARE_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_SPARE_GDS)

