PYTHON ?= python3
TILE_BUILD := build/rtu_tile
TILE_WORK := $(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/rtu_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/rtu_tile/base
TILE_VIEWS := $(TILE_BUILD)/views
TILE_RTL := rtl/rtu_pkg.sv rtl/rtu_tile.sv rtl/rtu_tile_schedule.sv rtl/rtu_operand_buffer.sv rtl/rtu_hit_compare.sv \
            $(sort $(wildcard rtl/rtu_fma*.sv)) rtl/rtu_clock_gate.sv
TILE_SDC := constraints/rtu_tile.sdc constraints/rtu_tile_common.sdc
TILE_SDC_FILE := $(abspath constraints/rtu_tile.sdc)
TILE_SCRIPTS := $(addprefix flow/tile/,config.mk floorplan.tcl pins.tcl scan.tcl pdn.tcl place_datapath.tcl)

# The platform sets this list, so it goes on the command line, with DFFHQx4 added as it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
            WORK_HOME=$(abspath $(TILE_WORK)) NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' $(LAYOUT_FLOW_TOOL)

# From detailed placement on, the flow reads backend.mk, which adds the later stages' settings to config.mk.
TILE_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile/backend.mk) \
                 WORK_HOME=$(abspath $(TILE_WORK)) NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' $(LAYOUT_FLOW_TOOL)
TILE_BACK_SETTINGS := flow/tile/config.mk flow/tile/backend.mk flow/tile/wire_rc.tcl flow/tile/global_route.tcl tools/tools.mk tools/layout_settings.tcl
TILE_ECO_MODES := func constraints/rtu_tile.sdc shift constraints/rtu_tile_shift.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-views FORCE
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-final: $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)/rtu_tile.lef

# A stage runs again when the content of its inputs changes, whatever their dates. The digest file is
# rewritten only when it differs.
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v $(TILE_SDC) $(TILE_SCRIPTS)
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/floorplan.def $(TILE_SDC) flow/tile/config.mk flow/tile/scan.tcl
$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/place.def $(TILE_SDC) $(TILE_BACK_SETTINGS) flow/tile/scan_enable.tcl \
                          flow/tile/post_cts.tcl
$(TILE_BUILD)/grt.inputs: $(TILE_BUILD)/cts.def $(TILE_BACK_SETTINGS)
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/grt.def $(TILE_BACK_SETTINGS)
$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/route.def $(filter %.sdc,$(TILE_ECO_MODES)) constraints/rtu_tile_common.sdc \
                          flow/eco.tcl $(TILE_BACK_SETTINGS)
$(TILE_BUILD)/final.inputs: $(TILE_BUILD)/eco.def $(TILE_BACK_SETTINGS) flow/gds_cells.py
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/final.def constraints/rtu_tile_views.sdc constraints/rtu_tile_views_common.sdc flow/tile/views.tcl \
                            checks/locked_period.py checks/locked_period.tcl signoff/rtu_tile.limits.toml $(TILE_BACK_SETTINGS)
$(TILE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	$(call synthesize,rtu_tile,constraints/rtu_tile.sdc,$(TILE_BUILD),$(TILE_RTL))

$(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/floorplan.def &: $(TILE_BUILD)/floorplan.inputs
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/rtu_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/floorplan.odb
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE_BUILD)/floorplan.sdc
	cp $(TILE_RESULTS)/datapath_sites.txt $(TILE_BUILD)/datapath_sites.txt
	$(call write_def,$(TILE_BUILD)/floorplan.odb,$(TILE_BUILD)/floorplan.def)

$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def &: $(TILE_BUILD)/place.inputs
	cp $(TILE_BUILD)/floorplan.odb $(TILE_RESULTS)/2_floorplan.odb
	cp $(TILE_BUILD)/floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_BUILD)/place.odb
	cp $(TILE_REPORTS)/3_global_place.rpt $(TILE_BUILD)/place_timing.rpt
	$(call write_def,$(TILE_BUILD)/place.odb,$(TILE_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TILE_BUILD)/cts.odb $(TILE_BUILD)/cts.def &: $(TILE_BUILD)/cts.inputs
	cp $(TILE_BUILD)/place.odb $(TILE_RESULTS)/3_3_place_gp.odb
	cp $(TILE_BUILD)/floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_BACK_FLOW) $(TILE_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/cts.odb
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/cts.sdc
	$(call write_def,$(TILE_BUILD)/cts.odb,$(TILE_BUILD)/cts.def)
	for corner in slow fast; do \
	  $(TILE_BACK_FLOW) run RUN_SCRIPT=$(abspath checks/clock_tree_report.tcl) RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CLOCK_TREE_DATABASE=$(abspath $(TILE_BUILD)/cts.odb) CLOCK_TREE_SDC=$(TILE_SDC_FILE) CLOCK_TREE_CORNER=$$corner \
	    > $(TILE_BUILD)/clock_tree_$$corner.rpt || exit 1; \
	done

# global route with repair
$(TILE_BUILD)/grt.odb $(TILE_BUILD)/grt.def &: $(TILE_BUILD)/grt.inputs
	cp $(TILE_BUILD)/cts.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE_BUILD)/cts.sdc $(TILE_RESULTS)/4_cts.sdc
	$(TILE_BACK_FLOW) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.odb $(TILE_BUILD)/grt.odb
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE_BUILD)/grt.sdc
	$(call write_def,$(TILE_BUILD)/grt.odb,$(TILE_BUILD)/grt.def)

# detailed route, antennas and filler cells, then the datapath sites
$(TILE_BUILD)/route.odb $(TILE_BUILD)/route.def &: $(TILE_BUILD)/route.inputs
	cp $(TILE_BUILD)/grt.odb $(TILE_RESULTS)/5_1_grt.odb
	cp $(TILE_BUILD)/grt.sdc $(TILE_RESULTS)/5_1_grt.sdc
	$(TILE_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_BUILD)/route.odb
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_BUILD)/route.sdc
	$(call write_def,$(TILE_BUILD)/route.odb,$(TILE_BUILD)/route.def)
	$(PYTHON) checks/check_datapath_sites.py $(TILE_BUILD)/datapath_sites.txt $(TILE_BUILD)/route.def

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TILE_BUILD)/eco.odb $(TILE_BUILD)/eco.def $(TILE_BUILD)/eco.sdc &: $(TILE_BUILD)/eco.inputs
	$(TILE_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TILE_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TILE_BUILD)/route.odb) ECO_RESULT=$(abspath $(TILE_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TILE_BUILD)/eco.rpt)
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_BUILD)/eco.odb
	cp $(TILE_BUILD)/route.sdc $(TILE_BUILD)/eco.sdc
	$(call write_def,$(TILE_BUILD)/eco.odb,$(TILE_BUILD)/eco.def)
	$(PYTHON) checks/check_datapath_sites.py $(TILE_BUILD)/datapath_sites.txt $(TILE_BUILD)/eco.def

# final database, DEF, netlist, parasitics and GDS, with each library cell as the platform's GDS defines it
$(TILE_BUILD)/final.gds $(TILE_BUILD)/final.def &: $(TILE_BUILD)/final.inputs
	cp $(TILE_BUILD)/eco.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE_BUILD)/eco.sdc $(TILE_RESULTS)/5_route.sdc
	rm -f $(TILE_BUILD)/final.gds
	$(TILE_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TILE_RESULTS)/6_final.$$name $(TILE_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TILE_RESULTS)/6_final.gds --out $(TILE_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds

# LEF and one Liberty view a corner, each corner in a session of its own
$(TILE_VIEWS)/rtu_tile.lef: $(TILE_BUILD)/views.inputs
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/tile/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DATABASE=$(abspath $(TILE_BUILD)/final.odb) \
	    VIEW_PARASITICS=$(abspath $(TILE_BUILD)/final.spef) VIEW_FOLDER=$(abspath $(TILE_VIEWS)) || exit 1; \
	done
