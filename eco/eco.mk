# Release 1.1: DEBUG.cull_disable, made as a functional ECO on the routed top of release 1.0.
# The locked RTL and the bench stay as released; the patches below are applied to copies.
CULL_BUILD := build/rtu_top_cull
CULL_SRC := $(CULL_BUILD)/src
CULL_PATCHES := eco/rtu_top_cull_rtl.patch $(wildcard eco/rtu_top_cull_tb.patch)
CULL_BASE_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)
CULL_RTL := $(patsubst %,$(CULL_SRC)/%,$(TOP_RTL))

.PHONY: cull-sources
cull-sources: $(CULL_SRC)/applied

$(CULL_BUILD)/sources.inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copies of rtl/ and tb/ with the patches of 1.1 applied
$(CULL_SRC)/applied: $(CULL_BUILD)/sources.inputs
	rm -rf $(CULL_SRC)
	mkdir -p $(CULL_SRC)
	cp -r rtl tb $(CULL_SRC)/
	for patch_file in $(CULL_PATCHES); do patch -s -p1 -d $(CULL_SRC) < $$patch_file || exit 1; done
	find $(CULL_SRC) -name '*.orig' -delete
	touch $@

# synthesis of the patched top, as the top of 1.0 is synthesized
$(CULL_BUILD)/synth.inputs: $(CULL_SRC)/applied $(TOP_SDC) $(TILE_SLOW_LIB) tools/synth_top.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(CULL_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CULL_BUILD)/synth.v: $(CULL_BUILD)/synth.inputs
	$(call synthesize_top,rtu_top,$(TOP_SDC),$(CULL_BUILD),$(TILE_SLOW_LIB),$(CULL_RTL))

.PHONY: cull-synth
cull-synth: $(CULL_BUILD)/synth.v
