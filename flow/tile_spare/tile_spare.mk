# The spare tile of release 1.3: the RTL and scripts of release 1.0 with spare cells placed after global placement
# (flow/tile_spare), in a build folder and flow variant of its own, so that the databases of release 1.0 are never
# touched.
TILE_SPARE_BUILD := build/rtu_tile_spare
TILE_SPARE_WORK := $(TILE_SPARE_BUILD)/flow
TILE_SPARE_RESULTS := $(TILE_SPARE_WORK)/results/asap7/rtu_tile/spare
TILE_SPARE_REPORTS := $(TILE_SPARE_WORK)/reports/asap7/rtu_tile/spare
TILE_SPARE_VIEWS := $(TILE_SPARE_BUILD)/views
TILE_SPARE_SDC := constraints/rtu_tile.sdc constraints/rtu_tile_common.sdc
TILE_SPARE_SDC_FILE := $(abspath constraints/rtu_tile.sdc)
TILE_SPARE_SETTINGS := flow/tile_spare/config.mk flow/tile_spare/settings.mk
TILE_SPARE_SCRIPTS := $(addprefix flow/tile/,config.mk floorplan.tcl pins.tcl scan.tcl pdn.tcl place_datapath.tcl) $(TILE_SPARE_SETTINGS)

TILE_SPARE_FLOW = SPARE_REPORT=$(abspath $(TILE_SPARE_RESULTS))/spares.txt $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile_spare/config.mk) \
                 WORK_HOME=$(abspath $(TILE_SPARE_WORK)) FLOW_VARIANT=spare NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' \
                 $(LAYOUT_FLOW_TOOL)
TILE_SPARE_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile_spare/backend.mk) \
                      WORK_HOME=$(abspath $(TILE_SPARE_WORK)) FLOW_VARIANT=spare NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' \
                      $(LAYOUT_FLOW_TOOL)
TILE_SPARE_BACK_SETTINGS := $(TILE_BACK_SETTINGS) $(TILE_SPARE_SETTINGS) flow/tile_spare/backend.mk
TILE_SPARE_ECO_MODES := func constraints/rtu_tile.sdc shift constraints/rtu_tile_shift.sdc

.PHONY: tile-spare-synth tile-spare-floorplan tile-spare-place tile-spare-cts tile-spare-grt tile-spare-route tile-spare-eco tile-spare-final tile-spare-views
tile-spare-synth: $(TILE_SPARE_BUILD)/synth.v
tile-spare-floorplan: $(TILE_SPARE_BUILD)/floorplan.odb
tile-spare-place: $(TILE_SPARE_BUILD)/place.odb
tile-spare-cts: $(TILE_SPARE_BUILD)/cts.odb
tile-spare-grt: $(TILE_SPARE_BUILD)/grt.odb
tile-spare-route: $(TILE_SPARE_BUILD)/route.odb
tile-spare-eco: $(TILE_SPARE_BUILD)/eco.odb
tile-spare-final: $(TILE_SPARE_BUILD)/final.gds
tile-spare-views: $(TILE_SPARE_VIEWS)/rtu_tile.lef

# A stage runs again when the content of its inputs changes, whatever their dates. The digest file is
# rewritten only when it differs.
$(TILE_SPARE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_SPARE_SDC) tools/synth.tcl
$(TILE_SPARE_BUILD)/floorplan.inputs: $(TILE_SPARE_BUILD)/synth.v $(TILE_SPARE_SDC) $(TILE_SPARE_SCRIPTS)
$(TILE_SPARE_BUILD)/place.inputs: $(TILE_SPARE_BUILD)/floorplan.def $(TILE_SPARE_SDC) flow/tile/config.mk flow/tile/scan.tcl $(TILE_SPARE_SETTINGS) \
                                   flow/tile_spare/post_place.tcl flow/spare/spares.tcl
$(TILE_SPARE_BUILD)/cts.inputs: $(TILE_SPARE_BUILD)/place.def $(TILE_SPARE_SDC) $(TILE_SPARE_BACK_SETTINGS) flow/tile/scan_enable.tcl \
                          flow/tile/post_cts.tcl
$(TILE_SPARE_BUILD)/grt.inputs: $(TILE_SPARE_BUILD)/cts.def $(TILE_SPARE_BACK_SETTINGS)
$(TILE_SPARE_BUILD)/route.inputs: $(TILE_SPARE_BUILD)/grt.def $(TILE_SPARE_BACK_SETTINGS)
$(TILE_SPARE_BUILD)/eco.inputs: $(TILE_SPARE_BUILD)/route.def $(filter %.sdc,$(TILE_SPARE_ECO_MODES)) constraints/rtu_tile_common.sdc \
                               constraints/rtu_tile_shift.sdc \
                          flow/eco.tcl $(TILE_SPARE_BACK_SETTINGS)
$(TILE_SPARE_BUILD)/final.inputs: $(TILE_SPARE_BUILD)/eco.def $(TILE_SPARE_BACK_SETTINGS) flow/gds_cells.py
$(TILE_SPARE_BUILD)/views.inputs: $(TILE_SPARE_BUILD)/final.def constraints/rtu_tile_views.sdc constraints/rtu_tile_views_common.sdc \
                                 flow/tile/views.tcl checks/locked_period.py checks/locked_period.tcl signoff/rtu_tile_spare.limits.toml \
                                 $(TILE_SPARE_BACK_SETTINGS)
$(TILE_SPARE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TILE_SPARE_BUILD)/synth.v: $(TILE_SPARE_BUILD)/synth.inputs
	$(call synthesize,rtu_tile,constraints/rtu_tile.sdc,$(TILE_SPARE_BUILD),$(TILE_RTL))

$(TILE_SPARE_BUILD)/floorplan.odb $(TILE_SPARE_BUILD)/floorplan.def &: $(TILE_SPARE_BUILD)/floorplan.inputs
	mkdir -p $(TILE_SPARE_RESULTS)
	cp $(TILE_SPARE_BUILD)/synth.v $(TILE_SPARE_RESULTS)/1_2_yosys.v
	cp constraints/rtu_tile.sdc $(TILE_SPARE_RESULTS)/1_2_yosys.sdc
	$(TILE_SPARE_FLOW) do-1_synth do-floorplan
	cp $(TILE_SPARE_RESULTS)/2_floorplan.odb $(TILE_SPARE_BUILD)/floorplan.odb
	cp $(TILE_SPARE_RESULTS)/2_floorplan.sdc $(TILE_SPARE_BUILD)/floorplan.sdc
	cp $(TILE_SPARE_RESULTS)/datapath_sites.txt $(TILE_SPARE_BUILD)/datapath_sites.txt
	$(call write_def,$(TILE_SPARE_BUILD)/floorplan.odb,$(TILE_SPARE_BUILD)/floorplan.def)

$(TILE_SPARE_BUILD)/place.odb $(TILE_SPARE_BUILD)/place.def &: $(TILE_SPARE_BUILD)/place.inputs
	cp $(TILE_SPARE_BUILD)/floorplan.odb $(TILE_SPARE_RESULTS)/2_floorplan.odb
	cp $(TILE_SPARE_BUILD)/floorplan.sdc $(TILE_SPARE_RESULTS)/2_floorplan.sdc
	$(TILE_SPARE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_SPARE_RESULTS)/3_3_place_gp.odb $(TILE_SPARE_BUILD)/place.odb
	cp $(TILE_SPARE_RESULTS)/spares.txt $(TILE_SPARE_BUILD)/spares.txt
	cp $(TILE_SPARE_REPORTS)/3_global_place.rpt $(TILE_SPARE_BUILD)/place_timing.rpt
	$(call write_def,$(TILE_SPARE_BUILD)/place.odb,$(TILE_SPARE_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TILE_SPARE_BUILD)/cts.odb $(TILE_SPARE_BUILD)/cts.def &: $(TILE_SPARE_BUILD)/cts.inputs
	cp $(TILE_SPARE_BUILD)/place.odb $(TILE_SPARE_RESULTS)/3_3_place_gp.odb
	cp $(TILE_SPARE_BUILD)/floorplan.sdc $(TILE_SPARE_RESULTS)/2_floorplan.sdc
	$(TILE_SPARE_BACK_FLOW) $(TILE_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TILE_SPARE_RESULTS)/4_cts.odb $(TILE_SPARE_BUILD)/cts.odb
	cp $(TILE_SPARE_RESULTS)/4_cts.sdc $(TILE_SPARE_BUILD)/cts.sdc
	$(call write_def,$(TILE_SPARE_BUILD)/cts.odb,$(TILE_SPARE_BUILD)/cts.def)
	for corner in slow fast; do \
	  $(TILE_SPARE_BACK_FLOW) run RUN_SCRIPT=$(abspath checks/clock_tree_report.tcl) RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CLOCK_TREE_DATABASE=$(abspath $(TILE_SPARE_BUILD)/cts.odb) CLOCK_TREE_SDC=$(TILE_SPARE_SDC_FILE) CLOCK_TREE_CORNER=$$corner \
	    > $(TILE_SPARE_BUILD)/clock_tree_$$corner.rpt || exit 1; \
	done

# global route with repair
$(TILE_SPARE_BUILD)/grt.odb $(TILE_SPARE_BUILD)/grt.def &: $(TILE_SPARE_BUILD)/grt.inputs
	cp $(TILE_SPARE_BUILD)/cts.odb $(TILE_SPARE_RESULTS)/4_cts.odb
	cp $(TILE_SPARE_BUILD)/cts.sdc $(TILE_SPARE_RESULTS)/4_cts.sdc
	$(TILE_SPARE_BACK_FLOW) do-5_1_grt
	cp $(TILE_SPARE_RESULTS)/5_1_grt.odb $(TILE_SPARE_BUILD)/grt.odb
	cp $(TILE_SPARE_RESULTS)/5_1_grt.sdc $(TILE_SPARE_BUILD)/grt.sdc
	$(call write_def,$(TILE_SPARE_BUILD)/grt.odb,$(TILE_SPARE_BUILD)/grt.def)

# detailed route, antennas and filler cells, then the datapath sites
$(TILE_SPARE_BUILD)/route.odb $(TILE_SPARE_BUILD)/route.def &: $(TILE_SPARE_BUILD)/route.inputs
	cp $(TILE_SPARE_BUILD)/grt.odb $(TILE_SPARE_RESULTS)/5_1_grt.odb
	cp $(TILE_SPARE_BUILD)/grt.sdc $(TILE_SPARE_RESULTS)/5_1_grt.sdc
	$(TILE_SPARE_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_SPARE_RESULTS)/5_route.odb $(TILE_SPARE_BUILD)/route.odb
	cp $(TILE_SPARE_RESULTS)/5_route.sdc $(TILE_SPARE_BUILD)/route.sdc
	$(call write_def,$(TILE_SPARE_BUILD)/route.odb,$(TILE_SPARE_BUILD)/route.def)
	$(PYTHON) checks/check_datapath_sites.py $(TILE_SPARE_BUILD)/datapath_sites.txt $(TILE_SPARE_BUILD)/route.def

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TILE_SPARE_BUILD)/eco.odb $(TILE_SPARE_BUILD)/eco.def $(TILE_SPARE_BUILD)/eco.sdc &: $(TILE_SPARE_BUILD)/eco.inputs
	$(TILE_SPARE_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TILE_SPARE_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TILE_SPARE_BUILD)/route.odb) ECO_RESULT=$(abspath $(TILE_SPARE_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TILE_SPARE_BUILD)/eco.rpt)
	cp $(TILE_SPARE_RESULTS)/5_4_eco.odb $(TILE_SPARE_BUILD)/eco.odb
	cp $(TILE_SPARE_BUILD)/route.sdc $(TILE_SPARE_BUILD)/eco.sdc
	$(call write_def,$(TILE_SPARE_BUILD)/eco.odb,$(TILE_SPARE_BUILD)/eco.def)
	$(PYTHON) checks/check_datapath_sites.py $(TILE_SPARE_BUILD)/datapath_sites.txt $(TILE_SPARE_BUILD)/eco.def

# final database, DEF, netlist, parasitics and GDS, with each library cell as the platform's GDS defines it
$(TILE_SPARE_BUILD)/final.gds $(TILE_SPARE_BUILD)/final.def &: $(TILE_SPARE_BUILD)/final.inputs
	cp $(TILE_SPARE_BUILD)/eco.odb $(TILE_SPARE_RESULTS)/5_route.odb
	cp $(TILE_SPARE_BUILD)/eco.sdc $(TILE_SPARE_RESULTS)/5_route.sdc
	rm -f $(TILE_SPARE_BUILD)/final.gds
	$(TILE_SPARE_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TILE_SPARE_RESULTS)/6_final.$$name $(TILE_SPARE_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TILE_SPARE_RESULTS)/6_final.gds --out $(TILE_SPARE_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds

# LEF and one Liberty view a corner, each corner in a session of its own
$(TILE_SPARE_VIEWS)/rtu_tile.lef: $(TILE_SPARE_BUILD)/views.inputs
	mkdir -p $(TILE_SPARE_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_SPARE_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/tile/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=constraints/rtu_tile_views.sdc VIEW_LIMITS=signoff/rtu_tile_spare.limits.toml \
	    VIEW_DATABASE=$(abspath $(TILE_SPARE_BUILD)/final.odb) \
	    VIEW_PARASITICS=$(abspath $(TILE_SPARE_BUILD)/final.spef) VIEW_FOLDER=$(abspath $(TILE_SPARE_VIEWS)) || exit 1; \
	done
