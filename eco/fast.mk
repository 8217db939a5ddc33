# Release 1.2: the 1.125 GHz grade of both levels. The function is that of release 1.1 at the top and of
# release 1.0 in the tile. The locked bench holds the 36-cycle reset of 1.0625 GHz, and the grade needs 38 cycles
# (30 ns and four core cycles), so the fast levels run copies of the sources with one more patch.
FAST_RESET_PATCH := eco/rtu_fast_reset_tb.patch
TILE_FAST_SRC := build/rtu_tile_fast/src
TOP_FAST_BUILD := build/rtu_top_fast
TOP_FAST_SRC := $(TOP_FAST_BUILD)/src
TOP_FAST_RTL := $(patsubst %,$(TOP_FAST_SRC)/%,$(TOP_RTL))
TOP_FAST_TILE_RTL := $(patsubst %,$(TOP_FAST_SRC)/%,$(TOP_TILE_RTL))

.PHONY: fast-sources
fast-sources: $(TILE_FAST_SRC)/applied $(TOP_FAST_SRC)/applied

$(TILE_FAST_SRC).inputs: $(CULL_BASE_SOURCES) $(FAST_RESET_PATCH) FORCE
$(TOP_FAST_SRC).inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) $(FAST_RESET_PATCH) FORCE
$(TILE_FAST_SRC).inputs $(TOP_FAST_SRC).inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the tile's bench: tb/ with the reset of the grade
$(TILE_FAST_SRC)/applied: $(TILE_FAST_SRC).inputs
	rm -rf $(TILE_FAST_SRC)
	mkdir -p $(TILE_FAST_SRC)
	cp -r tb $(TILE_FAST_SRC)/
	patch -s -p1 -d $(TILE_FAST_SRC) < $(FAST_RESET_PATCH)
	find $(TILE_FAST_SRC) -name '*.orig' -delete
	touch $@

# the top: rtl/ and tb/ with the patches of release 1.1, then the reset of the grade
$(TOP_FAST_SRC)/applied: $(TOP_FAST_SRC).inputs
	rm -rf $(TOP_FAST_SRC)
	mkdir -p $(TOP_FAST_SRC)
	cp -r rtl tb $(TOP_FAST_SRC)/
	for patch_file in $(CULL_PATCHES) $(FAST_RESET_PATCH); do patch -s -p1 -d $(TOP_FAST_SRC) < $$patch_file || exit 1; done
	find $(TOP_FAST_SRC) -name '*.orig' -delete
	touch $@
