# The 1.125 GHz top: the scripts of release 1.0 with the grade's settings (flow/top_fast), the sources of release
# 1.1 synthesized afresh, and the fast tile's views, in a build folder and flow variant of its own.
TOP_FAST_WORK := $(TOP_FAST_BUILD)/flow
TOP_FAST_RESULTS := $(TOP_FAST_WORK)/results/asap7/rtu_top/fast
TOP_FAST_REPORTS := $(TOP_FAST_WORK)/reports/asap7/rtu_top/fast
TOP_FAST_SDC := constraints/rtu_top_fast.sdc
TOP_FAST_SDC_BODY := $(TOP_SDC_BODY) constraints/rtu_top_fast_shift.sdc
TOP_FAST_SETTINGS := flow/top_fast/config.mk flow/top_fast/settings.mk
TOP_FAST_SCRIPTS := $(TOP_SCRIPTS) $(TOP_FAST_SETTINGS)

TILE_FAST_LEF := $(TILE_FAST_VIEWS)/rtu_tile.lef
TILE_FAST_SLOW_LIB := $(TILE_FAST_VIEWS)/rtu_tile_slow.lib
TILE_FAST_FAST_LIB := $(TILE_FAST_VIEWS)/rtu_tile_fast.lib
TILE_FAST_GDS := $(TILE_FAST_BUILD)/final.gds
TOP_FAST_TILE_VIEWS := TILE_LEF=$(abspath $(TILE_FAST_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_FAST_SLOW_LIB)) \
                       TILE_FAST_LIB=$(abspath $(TILE_FAST_FAST_LIB))

TOP_FAST_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_fast/config.mk) \
                WORK_HOME=$(abspath $(TOP_FAST_WORK)) FLOW_VARIANT=fast NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                $(TOP_FAST_TILE_VIEWS) $(LAYOUT_FLOW_TOOL)
TOP_FAST_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top_fast/backend.mk) \
                     WORK_HOME=$(abspath $(TOP_FAST_WORK)) FLOW_VARIANT=fast NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                     $(TOP_FAST_TILE_VIEWS) TILE_GDS=$(abspath $(TILE_FAST_GDS)) $(LAYOUT_FLOW_TOOL)
TOP_FAST_BACK_SETTINGS := $(filter-out $(TILE_SLOW_LIB) $(TILE_FAST_LIB),$(TOP_BACK_SETTINGS)) $(TILE_FAST_SLOW_LIB) \
                          $(TILE_FAST_FAST_LIB) $(TOP_FAST_SETTINGS) flow/top_fast/backend.mk
TOP_FAST_ECO_MODES := func constraints/rtu_top_fast.sdc shift constraints/rtu_top_fast_shift.sdc

.PHONY: top-fast-synth top-fast-floorplan top-fast-place top-fast-cts top-fast-grt top-fast-route top-fast-eco top-fast-final
top-fast-synth: $(TOP_FAST_BUILD)/synth.v
top-fast-floorplan: $(TOP_FAST_BUILD)/floorplan.odb
top-fast-place: $(TOP_FAST_BUILD)/place.odb
top-fast-cts: $(TOP_FAST_BUILD)/cts.odb
top-fast-grt: $(TOP_FAST_BUILD)/grt.odb
top-fast-route: $(TOP_FAST_BUILD)/route.odb
top-fast-eco: $(TOP_FAST_BUILD)/eco.odb
top-fast-final: $(TOP_FAST_BUILD)/final.gds

$(TOP_FAST_BUILD)/synth.inputs: $(TOP_FAST_SRC)/applied $(TOP_FAST_RTL) $(TOP_FAST_SDC) $(TOP_FAST_SDC_BODY) $(TILE_FAST_SLOW_LIB) tools/synth_top.tcl
$(TOP_FAST_BUILD)/floorplan.inputs: $(TOP_FAST_BUILD)/synth.v $(TOP_FAST_SDC) $(TOP_FAST_SDC_BODY) $(TOP_FAST_SCRIPTS) $(TILE_FAST_LEF) $(TILE_FAST_SLOW_LIB) $(TILE_FAST_FAST_LIB)
$(TOP_FAST_BUILD)/place.inputs: $(TOP_FAST_BUILD)/floorplan.def $(TOP_FAST_SDC) $(TOP_FAST_SDC_BODY) $(TOP_FAST_SCRIPTS) $(TILE_FAST_SLOW_LIB) $(TILE_FAST_FAST_LIB)
$(TOP_FAST_BUILD)/cts.inputs: $(TOP_FAST_BUILD)/place.def $(TOP_FAST_SDC) $(TOP_FAST_SDC_BODY) $(TOP_FAST_BACK_SETTINGS) \
                         $(addprefix flow/top/,scan_enable.tcl memory_clocks.tcl post_cts.tcl)
$(TOP_FAST_BUILD)/grt.inputs: $(TOP_FAST_BUILD)/cts.def $(TOP_FAST_BACK_SETTINGS)
$(TOP_FAST_BUILD)/route.inputs: $(TOP_FAST_BUILD)/grt.def $(TOP_FAST_BACK_SETTINGS)
$(TOP_FAST_BUILD)/eco.inputs: $(TOP_FAST_BUILD)/route.def $(filter %.sdc,$(TOP_FAST_ECO_MODES)) $(TOP_FAST_SDC_BODY) flow/eco.tcl $(TOP_FAST_BACK_SETTINGS)
$(TOP_FAST_BUILD)/final.inputs: $(TOP_FAST_BUILD)/eco.def $(TOP_FAST_BACK_SETTINGS) $(TILE_FAST_GDS) flow/gds_cells.py
$(TOP_FAST_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TOP_FAST_BUILD)/synth.v: $(TOP_FAST_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_FAST_SDC),$(TOP_FAST_BUILD),$(TILE_FAST_SLOW_LIB),$(TOP_FAST_RTL))

$(TOP_FAST_BUILD)/floorplan.odb $(TOP_FAST_BUILD)/floorplan.def &: $(TOP_FAST_BUILD)/floorplan.inputs
	mkdir -p $(TOP_FAST_RESULTS)
	cp $(TOP_FAST_BUILD)/synth.v $(TOP_FAST_RESULTS)/1_2_yosys.v
	cp $(TOP_FAST_SDC) $(TOP_FAST_RESULTS)/1_2_yosys.sdc
	$(TOP_FAST_FLOW) do-1_synth do-floorplan
	cp $(TOP_FAST_RESULTS)/2_floorplan.odb $(TOP_FAST_BUILD)/floorplan.odb
	cp $(TOP_FAST_RESULTS)/2_floorplan.sdc $(TOP_FAST_BUILD)/floorplan.sdc
	$(call write_def,$(TOP_FAST_BUILD)/floorplan.odb,$(TOP_FAST_BUILD)/floorplan.def)

$(TOP_FAST_BUILD)/place.odb $(TOP_FAST_BUILD)/place.def &: $(TOP_FAST_BUILD)/place.inputs
	cp $(TOP_FAST_BUILD)/floorplan.odb $(TOP_FAST_RESULTS)/2_floorplan.odb
	cp $(TOP_FAST_BUILD)/floorplan.sdc $(TOP_FAST_RESULTS)/2_floorplan.sdc
	$(TOP_FAST_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_FAST_RESULTS)/3_3_place_gp.odb $(TOP_FAST_BUILD)/place.odb
	$(TOP_FAST_FLOW) run RUN_SCRIPT=$(abspath flow/top/place_report.tcl) CORNERS=slow
	cp $(TOP_FAST_REPORTS)/3_top_slow.rpt $(TOP_FAST_BUILD)/place_timing.rpt
	$(call write_def,$(TOP_FAST_BUILD)/place.odb,$(TOP_FAST_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TOP_FAST_BUILD)/cts.odb $(TOP_FAST_BUILD)/cts.def &: $(TOP_FAST_BUILD)/cts.inputs
	cp $(TOP_FAST_BUILD)/place.odb $(TOP_FAST_RESULTS)/3_3_place_gp.odb
	cp $(TOP_FAST_BUILD)/floorplan.sdc $(TOP_FAST_RESULTS)/2_floorplan.sdc
	$(TOP_FAST_BACK_FLOW) $(TOP_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TOP_FAST_RESULTS)/4_cts.odb $(TOP_FAST_BUILD)/cts.odb
	cp $(TOP_FAST_RESULTS)/4_cts.sdc $(TOP_FAST_BUILD)/cts.sdc
	$(call write_def,$(TOP_FAST_BUILD)/cts.odb,$(TOP_FAST_BUILD)/cts.def)

# global route with repair
$(TOP_FAST_BUILD)/grt.odb $(TOP_FAST_BUILD)/grt.def &: $(TOP_FAST_BUILD)/grt.inputs
	cp $(TOP_FAST_BUILD)/cts.odb $(TOP_FAST_RESULTS)/4_cts.odb
	cp $(TOP_FAST_BUILD)/cts.sdc $(TOP_FAST_RESULTS)/4_cts.sdc
	$(TOP_FAST_BACK_FLOW) do-5_1_grt
	cp $(TOP_FAST_RESULTS)/5_1_grt.odb $(TOP_FAST_BUILD)/grt.odb
	cp $(TOP_FAST_RESULTS)/5_1_grt.sdc $(TOP_FAST_BUILD)/grt.sdc
	$(call write_def,$(TOP_FAST_BUILD)/grt.odb,$(TOP_FAST_BUILD)/grt.def)

# detailed route, antennas and filler cells
$(TOP_FAST_BUILD)/route.odb $(TOP_FAST_BUILD)/route.def &: $(TOP_FAST_BUILD)/route.inputs
	cp $(TOP_FAST_BUILD)/grt.odb $(TOP_FAST_RESULTS)/5_1_grt.odb
	cp $(TOP_FAST_BUILD)/grt.sdc $(TOP_FAST_RESULTS)/5_1_grt.sdc
	$(TOP_FAST_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_FAST_RESULTS)/5_route.odb $(TOP_FAST_BUILD)/route.odb
	cp $(TOP_FAST_RESULTS)/5_route.sdc $(TOP_FAST_BUILD)/route.sdc
	$(call write_def,$(TOP_FAST_BUILD)/route.odb,$(TOP_FAST_BUILD)/route.def)

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TOP_FAST_BUILD)/eco.odb $(TOP_FAST_BUILD)/eco.def $(TOP_FAST_BUILD)/eco.sdc &: $(TOP_FAST_BUILD)/eco.inputs
	$(TOP_FAST_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TOP_FAST_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TOP_FAST_BUILD)/route.odb) ECO_RESULT=$(abspath $(TOP_FAST_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TOP_FAST_BUILD)/eco.rpt)
	cp $(TOP_FAST_RESULTS)/5_4_eco.odb $(TOP_FAST_BUILD)/eco.odb
	cp $(TOP_FAST_BUILD)/route.sdc $(TOP_FAST_BUILD)/eco.sdc
	$(call write_def,$(TOP_FAST_BUILD)/eco.odb,$(TOP_FAST_BUILD)/eco.def)

# final database, DEF, netlist, parasitics and GDS with the tiles merged in
# The merge adds the tile's copies of the library cells and vias to the cells of the same name already loaded, so
# every cell that two files define is cut back to one definition.
$(TOP_FAST_BUILD)/final.gds $(TOP_FAST_BUILD)/final.def &: $(TOP_FAST_BUILD)/final.inputs
	cp $(TOP_FAST_BUILD)/eco.odb $(TOP_FAST_RESULTS)/5_route.odb
	cp $(TOP_FAST_BUILD)/eco.sdc $(TOP_FAST_RESULTS)/5_route.sdc
	rm -f $(TOP_FAST_BUILD)/final.gds
	$(TOP_FAST_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TOP_FAST_RESULTS)/6_final.$$name $(TOP_FAST_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TOP_FAST_RESULTS)/6_final.gds --out $(TOP_FAST_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_FAST_GDS)

# the patched sources come from one copy
$(TOP_FAST_RTL): $(TOP_FAST_SRC)/applied ;
