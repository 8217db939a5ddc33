# Release 1.3: COUNT_FREEZE and ID 0x52545503, made in metal and via layers on the routed spare base
# (rtu_top_spare). The locked RTL and bench stay as released; the patches of release 1.1 and then those of the
# metal-only change are applied to a copy, and a hunk that does not apply stops the build.
METAL_BUILD := build/rtu_top_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/rtu_top_metal_rtl.patch $(wildcard eco/rtu_top_metal_tb.patch)
METAL_RTL := $(patsubst %,$(METAL_SRC)/%,$(TOP_RTL))

.PHONY: metal-sources metal-bench metal-mutants
metal-sources: $(METAL_SRC)/applied

$(METAL_BUILD)/sources.inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) $(METAL_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/applied: $(METAL_BUILD)/sources.inputs
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch_file in $(CULL_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch_file || exit 1; done
	find $(METAL_SRC) -name '*.orig' -delete
	touch $@

$(METAL_RTL): $(METAL_SRC)/applied ;

# testbench, coverage and mutants of the metal-only change on its patched copy of the sources
metal-bench: metal-sources
	$(SIGNOFF) run signoff/rtu_top_metal.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_rtu_top_metal

metal-mutants: metal-sources
	$(SIGNOFF) run signoff/rtu_top_metal.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff/mutants_rtu_top_metal
