# testbench, coverage and mutants of release 1.1 on the patched copy of the sources
.PHONY: cull-bench cull-mutants

cull-bench: cull-sources
	$(SIGNOFF) run signoff/rtu_top_cull.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_rtu_top_cull

cull-mutants: cull-sources
	$(SIGNOFF) run signoff/rtu_top_cull.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff/mutants_rtu_top_cull
