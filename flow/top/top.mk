TOP_BUILD := build/rtu_top
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/rtu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rtu_top/base
TOP_TILE_RTL := rtl/rtu_tile.sv rtl/rtu_tile_schedule.sv rtl/rtu_operand_buffer.sv rtl/rtu_hit_compare.sv $(wildcard rtl/rtu_fma*.sv)
TOP_RTL := rtl/rtu_pkg.sv $(sort $(filter-out rtl/rtu_pkg.sv $(TOP_TILE_RTL),$(wildcard rtl/rtu_*.sv)))
TOP_SDC := constraints/rtu_top.sdc
# the body of the func and shift constraints, which the mode files read with their period
TOP_SDC_BODY := constraints/rtu_top_common.sdc constraints/rtu_top_shift_common.sdc
TOP_SCRIPTS := $(addprefix flow/top/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl place_report.tcl)

# The tile's views come from its own flow; until it has run, a planned outline can stand in by these three names.
TILE_LEF ?= build/rtu_tile/views/rtu_tile.lef
TILE_SLOW_LIB ?= build/rtu_tile/views/rtu_tile_slow.lib
TILE_FAST_LIB ?= build/rtu_tile/views/rtu_tile_fast.lib
TILE_GDS ?= build/rtu_tile/final.gds
TOP_TILE_VIEWS := TILE_LEF=$(abspath $(TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_SLOW_LIB)) TILE_FAST_LIB=$(abspath $(TILE_FAST_LIB))
TOP_MACRO_LEFS := $(foreach memory,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) \
                  $(TILE_LEF)

# DFFHQx4 has no scan twin; the platform sets this list, so it is given on the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/config.mk) \
           WORK_HOME=$(abspath $(TOP_WORK)) NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_TILE_VIEWS) \
           $(LAYOUT_FLOW_TOOL)

# From detailed placement on, the flow reads backend.mk, which adds the later stages' settings to config.mk.
TOP_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/backend.mk) \
                WORK_HOME=$(abspath $(TOP_WORK)) NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_TILE_VIEWS) \
                TILE_GDS=$(abspath $(TILE_GDS)) $(LAYOUT_FLOW_TOOL)
TOP_BACK_SETTINGS := flow/top/config.mk flow/top/backend.mk flow/top/wire_rc.tcl flow/top/global_route.tcl tools/top.mk tools/layout_settings.tcl $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
TOP_ECO_MODES := func constraints/rtu_top.sdc shift constraints/rtu_top_shift.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-check
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_BODY) $(TILE_SLOW_LIB) tools/synth_top.tcl
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_SDC_BODY) $(TOP_SCRIPTS) $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.def $(TOP_SDC) $(TOP_SDC_BODY) $(TOP_SCRIPTS) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.def $(TOP_SDC) $(TOP_SDC_BODY) $(TOP_BACK_SETTINGS) \
                         $(addprefix flow/top/,scan_enable.tcl memory_clocks.tcl post_cts.tcl)
$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/cts.def $(TOP_BACK_SETTINGS)
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/grt.def $(TOP_BACK_SETTINGS)
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.def $(filter %.sdc,$(TOP_ECO_MODES)) $(TOP_SDC_BODY) flow/eco.tcl $(TOP_BACK_SETTINGS)
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco.def $(TOP_BACK_SETTINGS) $(TILE_GDS) flow/gds_cells.py
$(TOP_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_SDC),$(TOP_BUILD),$(TILE_SLOW_LIB),$(TOP_RTL))

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def &: $(TOP_BUILD)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc
	$(call write_def,$(TOP_BUILD)/floorplan.odb,$(TOP_BUILD)/floorplan.def)

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def &: $(TOP_BUILD)/place.inputs
	cp $(TOP_BUILD)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/place_report.tcl) CORNERS=slow
	cp $(TOP_REPORTS)/3_top_slow.rpt $(TOP_BUILD)/place_timing.rpt
	$(call write_def,$(TOP_BUILD)/place.odb,$(TOP_BUILD)/place.def)

# detailed placement, scan_en tree and clock tree
$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def &: $(TOP_BUILD)/cts.inputs
	cp $(TOP_BUILD)/place.odb $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_BACK_FLOW) $(TOP_TREE_OPTIONS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	$(call write_def,$(TOP_BUILD)/cts.odb,$(TOP_BUILD)/cts.def)

# global route with repair
$(TOP_BUILD)/grt.odb $(TOP_BUILD)/grt.def &: $(TOP_BUILD)/grt.inputs
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_BACK_FLOW) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/grt.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt.sdc
	$(call write_def,$(TOP_BUILD)/grt.odb,$(TOP_BUILD)/grt.def)

# detailed route, antennas and filler cells
$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def &: $(TOP_BUILD)/route.inputs
	cp $(TOP_BUILD)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc
	$(call write_def,$(TOP_BUILD)/route.odb,$(TOP_BUILD)/route.def)

# repair on the extracted wires at both corners in both modes, then the reroute of what it changed
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def $(TOP_BUILD)/eco.sdc &: $(TOP_BUILD)/eco.inputs
	$(TOP_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_MODES='$(TOP_ECO_MODES)' \
	  ECO_DATABASE=$(abspath $(TOP_BUILD)/route.odb) ECO_RESULT=$(abspath $(TOP_RESULTS)/5_4_eco.odb) \
	  ECO_RECORD=$(abspath $(TOP_BUILD)/eco.rpt)
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_BUILD)/eco.odb
	cp $(TOP_BUILD)/route.sdc $(TOP_BUILD)/eco.sdc
	$(call write_def,$(TOP_BUILD)/eco.odb,$(TOP_BUILD)/eco.def)

# final database, DEF, netlist, parasitics and GDS with the tiles merged in
# The merge adds the tile's copies of the library cells and vias to the cells of the same name already loaded, so
# every cell that two files define is cut back to one definition.
$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def &: $(TOP_BUILD)/final.inputs
	cp $(TOP_BUILD)/eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/eco.sdc $(TOP_RESULTS)/5_route.sdc
	rm -f $(TOP_BUILD)/final.gds
	$(TOP_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for name in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$name $(TOP_BUILD)/final.$$name; done
	$(PYTHON) flow/gds_cells.py --gds $(TOP_RESULTS)/6_final.gds --out $(TOP_BUILD)/final.gds \
	  --platform-gds $(FLOW_HOME)/platforms/asap7/gds --block $(TILE_GDS)

top-check: $(TOP_BUILD)/place.def
	python3 checks/check_top_floorplan.py --def $(TOP_BUILD)/place.def $(addprefix --lef ,$(TOP_MACRO_LEFS)) --config flow/top/config.mk
