# Release 1.2: the 1.125 GHz grade of both levels. The function is that of release 1.1 at the top and of
# release 1.0 in the tile. The locked bench holds the 36-cycle reset of 1.0625 GHz, and the grade needs 38 cycles
# (30 ns and four core cycles); and in run apb it starts one CTRL write off the pclk edge, which at 888 ps lands
# in pclk's high phase. So the fast levels run copies of the sources with two more patches, the reset first.
# A hunk that does not apply stops the build.
FAST_RESET_PATCH := eco/rtu_fast_reset_tb.patch
FAST_APB_PATCH := eco/rtu_fast_apb_tb.patch
FAST_PATCHES := $(FAST_RESET_PATCH) $(FAST_APB_PATCH)
TILE_FAST_SRC := build/rtu_tile_fast/src
TOP_FAST_BUILD := build/rtu_top_fast
TOP_FAST_SRC := $(TOP_FAST_BUILD)/src
TOP_FAST_RTL := $(patsubst %,$(TOP_FAST_SRC)/%,$(TOP_RTL))
TOP_FAST_TILE_RTL := $(patsubst %,$(TOP_FAST_SRC)/%,$(TOP_TILE_RTL))

.PHONY: fast-sources
fast-sources: $(TILE_FAST_SRC)/applied $(TOP_FAST_SRC)/applied

$(TILE_FAST_SRC).inputs: $(CULL_BASE_SOURCES) $(FAST_PATCHES) FORCE
$(TOP_FAST_SRC).inputs: $(CULL_BASE_SOURCES) $(CULL_PATCHES) $(FAST_PATCHES) FORCE
$(TILE_FAST_SRC).inputs $(TOP_FAST_SRC).inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# the tile's bench: tb/ with the patches of the grade (the APB hunk lands 155 lines earlier than in the 1.1 bench)
$(TILE_FAST_SRC)/applied: $(TILE_FAST_SRC).inputs
	rm -rf $(TILE_FAST_SRC)
	mkdir -p $(TILE_FAST_SRC)
	cp -r tb $(TILE_FAST_SRC)/
	for patch_file in $(FAST_PATCHES); do patch -s -p1 -d $(TILE_FAST_SRC) < $$patch_file || exit 1; done
	find $(TILE_FAST_SRC) -name '*.orig' -delete
	touch $@

# the top: rtl/ and tb/ with the patches of release 1.1, then those of the grade
$(TOP_FAST_SRC)/applied: $(TOP_FAST_SRC).inputs
	rm -rf $(TOP_FAST_SRC)
	mkdir -p $(TOP_FAST_SRC)
	cp -r rtl tb $(TOP_FAST_SRC)/
	for patch_file in $(CULL_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d $(TOP_FAST_SRC) < $$patch_file || exit 1; done
	find $(TOP_FAST_SRC) -name '*.orig' -delete
	touch $@

# testbench of both fast levels, and the constraints and taps of the placed fast tile
FAST_PERIOD_NS := 0.888889
FAST_RESET_CYCLES := 38
FAST_BENCH_TILE := build/signoff/bench_rtu_tile_fast
FAST_BENCH_TOP := build/signoff/bench_rtu_top_fast

.PHONY: fast-bench fast-bench-reset fast-early
fast-bench: fast-sources
	$(SIGNOFF) run signoff/rtu_tile_fast.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(FAST_BENCH_TILE)
	$(SIGNOFF) run signoff/rtu_top_fast.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(FAST_BENCH_TOP)
	$(MAKE) --no-print-directory fast-bench-reset

# The bench prints neither its period nor its reset length, so both are read back from the logs. Every run
# has the core period in the clock probe's lines. In reset_core, rst_n is low for the first reset and for each
# pulse, and the crossing sweep of reset_both makes one write for each offset from -(reset + 8) to read + 2.
fast-bench-reset:
	@awk -v period=$(FAST_PERIOD_NS) ' \
	  FNR == 1 { runs++ } \
	  /^SIGNOFF clock clk / { \
	    if (!(FILENAME in clocked)) { clocked[FILENAME] = 1; count++ } \
	    if (!shortest || $$4 < shortest) shortest = $$4; \
	    if ($$4 > longest) longest = $$4; \
	    if ($$4 < 0.99 * period || $$4 > 1.01 * period) { print FILENAME ": core clock of " $$4 " ns"; bad = 1 } \
	  } \
	  END { \
	    printf "core clock: %d of %d runs, %.3f to %.3f ns\n", count, runs, shortest, longest; \
	    exit bad || !runs || count != runs \
	  }' $(FAST_BENCH_TILE)/bench/run.*.log $(FAST_BENCH_TOP)/bench/run.*.log
	@awk -v cycles=$(FAST_RESET_CYCLES) ' \
	  FILENAME ~ /test=reset_core/ && /^SIGNOFF clock clk / { core = $$4 } \
	  FILENAME ~ /test=reset_core/ && /^rst_n low from edge / { pulses++ } \
	  FILENAME ~ /test=reset_core/ && /^SIGNOFF reset / { low = $$4 - $$3 } \
	  FILENAME ~ /test=reset_both/ && /^an APB read takes / { read = $$5 } \
	  FILENAME ~ /test=reset_both/ && /^CTRL writes around a core reset: / { writes = $$7 + 0 } \
	  END { \
	    if (!core || !pulses || !low || !read || !writes) { print "reset_core or reset_both: a line is missing"; exit 1 } \
	    each = low / core / (pulses + 1); \
	    printf "reset_core: rst_n low for %.3f ns in %d resets, %.2f cycles each\n", low, pulses + 1, each; \
	    printf "reset_both: %d writes for a read of %d cycles, %d-cycle resets\n", writes, read, writes - read - 11; \
	    exit each < cycles - 0.01 || each > cycles + 0.01 || writes - read - 11 != cycles \
	  }' $(FAST_BENCH_TOP)/bench/run.test=reset_core.log $(FAST_BENCH_TOP)/bench/run.test=reset_both.log

fast-early: tile-fast-place
	$(SIGNOFF) run signoff/rtu_tile_fast.toml -j $(SIGNOFF_CORES) --early $(TILE_FAST_BUILD)/place.def
