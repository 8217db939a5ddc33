TILE_BUILD := build/rtu_tile
TILE_WORK := $(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/rtu_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/rtu_tile/base
TILE_RTL := rtl/rtu_pkg.sv rtl/rtu_tile.sv rtl/rtu_tile_schedule.sv rtl/rtu_operand_buffer.sv rtl/rtu_hit_compare.sv \
            $(sort $(wildcard rtl/rtu_fma*.sv)) rtl/rtu_clock_gate.sv
TILE_SDC := constraints/rtu_tile.sdc constraints/rtu_tile_common.sdc
TILE_SCRIPTS := $(addprefix flow/tile/,config.mk floorplan.tcl pins.tcl scan.tcl pdn.tcl place_datapath.tcl)

# The platform sets this list, so it goes on the command line, with DFFHQx4 added as it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
            WORK_HOME=$(abspath $(TILE_WORK)) NUM_CORES=8 DONT_USE_CELLS='$(TILE_DONT_USE)' $(LAYOUT_FLOW_TOOL)

.PHONY: tile-synth tile-floorplan tile-place FORCE
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/place.odb

# A stage runs again when the content of its inputs changes, whatever their dates. The digest file is
# rewritten only when it differs.
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v $(TILE_SDC) $(TILE_SCRIPTS)
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/floorplan.def $(TILE_SDC) flow/tile/config.mk flow/tile/scan.tcl
$(TILE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
