# The 1.125 GHz tile: the scripts of release 1.0 with the grade's settings (flow/tile_fast), in a build folder
# and flow variant of its own, so that the databases of release 1.0 are never touched.
TILE_FAST_BUILD := build/rtu_tile_fast
TILE_FAST_WORK := $(TILE_FAST_BUILD)/flow
TILE_FAST_RESULTS := $(TILE_FAST_WORK)/results/asap7/rtu_tile/fast
TILE_FAST_REPORTS := $(TILE_FAST_WORK)/reports/asap7/rtu_tile/fast
TILE_FAST_VIEWS := $(TILE_FAST_BUILD)/views
TILE_FAST_SDC := constraints/rtu_tile_fast.sdc constraints/rtu_tile_common.sdc
TILE_FAST_SDC_FILE := $(abspath constraints/rtu_tile_fast.sdc)
TILE_FAST_SETTINGS := flow/tile_fast/config.mk flow/tile_fast/settings.mk
TILE_FAST_SCRIPTS := $(addprefix flow/tile/,config.mk pins.tcl scan.tcl pdn.tcl place_datapath.tcl) $(TILE_FAST_SETTINGS) \
                     flow/tile_fast/floorplan.tcl

TILE_FAST_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile_fast/config.mk) \
                 WORK_HOME=$(abspath $(TILE_FAST_WORK)) FLOW_VARIANT=fast NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' \
                 $(LAYOUT_FLOW_TOOL)
TILE_FAST_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile_fast/backend.mk) \
                      WORK_HOME=$(abspath $(TILE_FAST_WORK)) FLOW_VARIANT=fast NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' \
                      $(LAYOUT_FLOW_TOOL)
TILE_FAST_BACK_SETTINGS := $(TILE_BACK_SETTINGS) $(TILE_FAST_SETTINGS) flow/tile_fast/backend.mk
TILE_FAST_ECO_MODES := func constraints/rtu_tile_fast.sdc shift constraints/rtu_tile_fast_shift.sdc

.PHONY: tile-fast-synth tile-fast-floorplan tile-fast-place tile-fast-cts tile-fast-grt tile-fast-route tile-fast-eco tile-fast-final tile-fast-views
tile-fast-synth: $(TILE_FAST_BUILD)/synth.v
tile-fast-floorplan: $(TILE_FAST_BUILD)/floorplan.odb
tile-fast-place: $(TILE_FAST_BUILD)/place.odb
tile-fast-cts: $(TILE_FAST_BUILD)/cts.odb
tile-fast-grt: $(TILE_FAST_BUILD)/grt.odb
tile-fast-route: $(TILE_FAST_BUILD)/route.odb
tile-fast-eco: $(TILE_FAST_BUILD)/eco.odb
tile-fast-final: $(TILE_FAST_BUILD)/final.gds
tile-fast-views: $(TILE_FAST_VIEWS)/rtu_tile.lef

# A stage runs again when the content of its inputs changes, whatever their dates. The digest file is
# rewritten only when it differs.
$(TILE_FAST_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_FAST_SDC) tools/synth.tcl
$(TILE_FAST_BUILD)/floorplan.inputs: $(TILE_FAST_BUILD)/synth.v $(TILE_FAST_SDC) $(TILE_FAST_SCRIPTS)
$(TILE_FAST_BUILD)/place.inputs: $(TILE_FAST_BUILD)/floorplan.def $(TILE_FAST_SDC) flow/tile/config.mk flow/tile/scan.tcl $(TILE_FAST_SETTINGS)
$(TILE_FAST_BUILD)/cts.inputs: $(TILE_FAST_BUILD)/place.def $(TILE_FAST_SDC) $(TILE_FAST_BACK_SETTINGS) flow/tile/scan_enable.tcl \
                          flow/tile/post_cts.tcl
$(TILE_FAST_BUILD)/grt.inputs: $(TILE_FAST_BUILD)/cts.def $(TILE_FAST_BACK_SETTINGS)
$(TILE_FAST_BUILD)/route.inputs: $(TILE_FAST_BUILD)/grt.def $(TILE_FAST_BACK_SETTINGS)
$(TILE_FAST_BUILD)/eco.inputs: $(TILE_FAST_BUILD)/route.def $(filter %.sdc,$(TILE_FAST_ECO_MODES)) constraints/rtu_tile_common.sdc \
                               constraints/rtu_tile_shift.sdc \
                          flow/eco.tcl $(TILE_FAST_BACK_SETTINGS)
$(TILE_FAST_BUILD)/final.inputs: $(TILE_FAST_BUILD)/eco.def $(TILE_FAST_BACK_SETTINGS) flow/gds_cells.py
$(TILE_FAST_BUILD)/views.inputs: $(TILE_FAST_BUILD)/final.def constraints/rtu_tile_fast_views.sdc constraints/rtu_tile_views_common.sdc \
                                 flow/tile/views.tcl checks/locked_period.py checks/locked_period.tcl signoff/rtu_tile_fast.limits.toml \
                                 $(TILE_FAST_BACK_SETTINGS)
$(TILE_FAST_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TILE_FAST_BUILD)/synth.v: $(TILE_FAST_BUILD)/synth.inputs
	$(call synthesize,rtu_tile,constraints/rtu_tile_fast.sdc,$(TILE_FAST_BUILD),$(TILE_RTL))

$(TILE_FAST_BUILD)/floorplan.odb $(TILE_FAST_BUILD)/floorplan.def &: $(TILE_FAST_BUILD)/floorplan.inputs
	mkdir -p $(TILE_FAST_RESULTS)
	cp $(TILE_FAST_BUILD)/synth.v $(TILE_FAST_RESULTS)/1_2_yosys.v
	cp constraints/rtu_tile_fast.sdc $(TILE_FAST_RESULTS)/1_2_yosys.sdc
	$(TILE_FAST_FLOW) do-1_synth do-floorplan
	cp $(TILE_FAST_RESULTS)/2_floorplan.odb $(TILE_FAST_BUILD)/floorplan.odb
	cp $(TILE_FAST_RESULTS)/2_floorplan.sdc $(TILE_FAST_BUILD)/floorplan.sdc
	cp $(TILE_FAST_RESULTS)/datapath_sites.txt $(TILE_FAST_BUILD)/datapath_sites.txt
	$(call write_def,$(TILE_FAST_BUILD)/floorplan.odb,$(TILE_FAST_BUILD)/floorplan.def)

$(TILE_FAST_BUILD)/place.odb $(TILE_FAST_BUILD)/place.def &: $(TILE_FAST_BUILD)/place.inputs
	cp $(TILE_FAST_BUILD)/floorplan.odb $(TILE_FAST_RESULTS)/2_floorplan.odb
	cp $(TILE_FAST_BUILD)/floorplan.sdc $(TILE_FAST_RESULTS)/2_floorplan.sdc
	$(TILE_FAST_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_FAST_RESULTS)/3_3_place_gp.odb $(TILE_FAST_BUILD)/place.odb
	cp $(TILE_FAST_REPORTS)/3_global_place.rpt $(TILE_FAST_BUILD)/place_timing.rpt
	$(call write_def,$(TILE_FAST_BUILD)/place.odb,$(TILE_FAST_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TILE_FAST_BUILD)/cts.odb $(TILE_FAST_BUILD)/cts.def &: $(TILE_FAST_BUILD)/cts.inputs
	cp $(TILE_FAST_BUILD)/place.odb $(TILE_FAST_RESULTS)/3_3_place_gp.odb
	cp $(TILE_FAST_BUILD)/floorplan.sdc $(TILE_FAST_RESULTS)/2_floorplan.sdc
	$(TILE_FAST_BACK_FLOW) $(TILE_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TILE_FAST_RESULTS)/4_cts.odb $(TILE_FAST_BUILD)/cts.odb
	cp $(TILE_FAST_RESULTS)/4_cts.sdc $(TILE_FAST_BUILD)/cts.sdc
	$(call write_def,$(TILE_FAST_BUILD)/cts.odb,$(TILE_FAST_BUILD)/cts.def)
	for corner in slow fast; do \
	  $(TILE_FAST_BACK_FLOW) run RUN_SCRIPT=$(abspath checks/clock_tree_report.tcl) RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CLOCK_TREE_DATABASE=$(abspath $(TILE_FAST_BUILD)/cts.odb) CLOCK_TREE_SDC=$(TILE_FAST_SDC_FILE) CLOCK_TREE_CORNER=$$corner \
	    > $(TILE_FAST_BUILD)/clock_tree_$$corner.rpt || exit 1; \
	done

# global route with repair
$(TILE_FAST_BUILD)/grt.odb $(TILE_FAST_BUILD)/grt.def &: $(TILE_FAST_BUILD)/grt.inputs
	cp $(TILE_FAST_BUILD)/cts.odb $(TILE_FAST_RESULTS)/4_cts.odb
	cp $(TILE_FAST_BUILD)/cts.sdc $(TILE_FAST_RESULTS)/4_cts.sdc
	$(TILE_FAST_BACK_FLOW) do-5_1_grt
	cp $(TILE_FAST_RESULTS)/5_1_grt.odb $(TILE_FAST_BUILD)/grt.odb
	cp $(TILE_FAST_RESULTS)/5_1_grt.sdc $(TILE_FAST_BUILD)/grt.sdc
	$(call write_def,$(TILE_FAST_BUILD)/grt.odb,$(TILE_FAST_BUILD)/grt.def)

# detailed route, antennas and filler cells, then the datapath sites
$(TILE_FAST_BUILD)/route.odb $(TILE_FAST_BUILD)/route.def &: $(TILE_FAST_BUILD)/route.inputs
	cp $(TILE_FAST_BUILD)/grt.odb $(TILE_FAST_RESULTS)/5_1_grt.odb
	cp $(TILE_FAST_BUILD)/grt.sdc $(TILE_FAST_RESULTS)/5_1_grt.sdc
	$(TILE_FAST_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_FAST_RESULTS)/5_route.odb $(TILE_FAST_BUILD)/route.odb
	cp $(TILE_FAST_RESULTS)/5_route.sdc $(TILE_FAST_BUILD)/route.sdc
	$(call write_def,$(TILE_FAST_BUILD)/route.odb,$(TILE_FAST_BUILD)/route.def)
	$(PYTHON) checks/check_datapath_sites.py $(TILE_FAST_BUILD)/datapath_sites.txt $(TILE_FAST_BUILD)/route.def

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TILE_FAST_BUILD)/eco.odb $(TILE_FAST_BUILD)/eco.def $(TILE_FAST_BUILD)/eco.sdc &: $(TILE_FAST_BUILD)/eco.inputs
	$(TILE_FAST_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TILE_FAST_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TILE_FAST_BUILD)/route.odb) ECO_RESULT=$(abspath $(TILE_FAST_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TILE_FAST_BUILD)/eco.rpt)
	cp $(TILE_FAST_RESULTS)/5_4_eco.odb $(TILE_FAST_BUILD)/eco.odb
	cp $(TILE_FAST_BUILD)/route.sdc $(TILE_FAST_BUILD)/eco.sdc
	$(call write_def,$(TILE_FAST_BUILD)/eco.odb,$(TILE_FAST_BUILD)/eco.def)
	$(PYTHON) checks/check_datapath_sites.py $(TILE_FAST_BUILD)/datapath_sites.txt $(TILE_FAST_BUILD)/eco.def

# final database, DEF, netlist, parasitics and GDS, with each library cell as the platform's GDS defines it
$(TILE_FAST_BUILD)/final.gds $(TILE_FAST_BUILD)/final.def &: $(TILE_FAST_BUILD)/final.inputs
	cp $(TILE_FAST_BUILD)/eco.odb $(TILE_FAST_RESULTS)/5_route.odb
	cp $(TILE_FAST_BUILD)/eco.sdc $(TILE_FAST_RESULTS)/5_route.sdc
	rm -f $(TILE_FAST_BUILD)/final.gds
	$(TILE_FAST_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TILE_FAST_RESULTS)/6_final.$$name $(TILE_FAST_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TILE_FAST_RESULTS)/6_final.gds --out $(TILE_FAST_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds

# LEF and one Liberty view a corner, each corner in a session of its own
$(TILE_FAST_VIEWS)/rtu_tile.lef: $(TILE_FAST_BUILD)/views.inputs
	mkdir -p $(TILE_FAST_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_FAST_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/tile/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=constraints/rtu_tile_fast_views.sdc VIEW_LIMITS=signoff/rtu_tile_fast.limits.toml \
	    VIEW_DATABASE=$(abspath $(TILE_FAST_BUILD)/final.odb) \
	    VIEW_PARASITICS=$(abspath $(TILE_FAST_BUILD)/final.spef) VIEW_FOLDER=$(abspath $(TILE_FAST_VIEWS)) || exit 1; \
	done
