# clarkia-RTU

clarkia-RTU is the watertight ray-triangle intersection unit of a GPU ray-tracing core. It holds 64 rays and
256 triangles, takes test requests from the traversal unit and returns one hit record per test at a fixed
cycle, 54 cycles after a request that is accepted at once. Arithmetic is IEEE binary32 with the edge functions
computed as a difference of two exact products rounded once, so a ray through an edge or vertex common to two
triangles hits exactly one of them. It is a two-level hard macro in ASAP7 at 1.0625 GHz: the tile `rtu_tile`
with three pipelined FMA units, placed eight times, and the top `rtu_top` with seven SRAM macros.

![rtu_top after global placement](doc/images/rtu_top_place.png)

The picture shows `rtu_top` after global placement (commit 4dd0462, run top-place-1): the SRAM column on the
west, mirrored so that its pins face the feeder, the eight tiles in one column with 10 um channels, and the
result collection strip on the east edge.

## Status

The design is **not signed off**. The RTL, the testbench and both levels through global placement are done;
clock trees, routing, GDS and the full sign-off runs are the next work. Each figure below names the commit and
the run that produced it.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock | 941.176 ps at SS | tile placed: +36.3 ps setup slack, ideal clocks | ae0780a, tile-place-3 |
| | | top placed: +39.5 ps setup slack, ideal clocks | 4dd0462, top-place-1 |
| throughput (`bench_kilotest_cycles`) | at most 1,875 cycles per 1,000 tests | 1,249 | 76e50b3, `signoff run --only bench` |
| latency (`bench_max_latency_cycles`) | at most 64 cycles | 55 | 76e50b3, `signoff run --only bench` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 mutants | pass at both levels; 28/30 and 15/20 at the top | e063222, `--only bench,coverage,mutants` |
| tile cells | about 26,000 (locked 52,000) | 17,796 after synthesis | 785a79b, tile-synth-3 |
| top's own cells | about 12,000 (locked 24,000) | 8,734 after synthesis | 4dd0462, top-place-1 |
| SLVT share | at most 28% of cells | tile 10.9% (synthesis), 16.7% (placed) | ae0780a |
| tile utilization | 58% | 57.8% | ae0780a |
| datapath registers at scripted sites | at least 85% of the tile's flops | 98.9% placed (4,388 of 4,435); the routed check is open | ae0780a |
| setup and hold in every mode and corner, IR drop, DRC, LVS | sign-off | not yet run | |

Open items are listed in `signoff/pending` and `tb/pending` where sign-off judges them, and in the runs table
(`runs/runs.rst`) with their records.

## Using the repository

The project needs the installed `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Python 3.11 and the four tools named in
`tools/README.rst`, which lists their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: model tests, `signoff run --only lock,design,bench` and mutants, the tile through global placement, its equivalence proof, `signoff run --early` on both levels, and the floorplan checks |
| `make tile-place`, `make top-place` | each level through global placement, stage by stage under `build/` |
| `make cases` | regenerates the vector files in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
