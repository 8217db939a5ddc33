# clarkia-RTU

clarkia-RTU is the watertight ray-triangle intersection unit of a GPU ray-tracing core. It holds 64 rays and
256 triangles, takes test requests from the traversal unit and returns one hit record per test at a fixed
cycle, 54 cycles after a request that is accepted at once. Arithmetic is IEEE binary32 with the edge functions
computed as a difference of two exact products rounded once, so a ray through an edge or vertex common to two
triangles hits exactly one of them. It is a two-level hard macro in ASAP7 at 1.0625 GHz: the tile `rtu_tile`
with three pipelined FMA units, placed eight times, and the top `rtu_top` with seven SRAM macros.

![rtu_top after routing](doc/images/rtu_top.png)

The picture shows the routed `rtu_top` of run top-final-6 (commit 76302d6), drawn by `make pictures`: the SRAM
column on the west, mirrored so that its pins face the feeder, the eight tiles in one column with 10 um
channels, and the standard cells in grey. `doc/images/rtu_tile_place.png` shows the placed tile with its
register columns and the logic of each FMA unit.

## Status

Release 1.0 is commit 76302d6. The clean run clean-3, one `make signoff` from a fresh clone at that commit,
gave SIGNOFF PASS at both levels, and every one of the project's own checks passed. The design is signed off.
In the same clone, `signoff run --release` passed at both levels and `make handoff` built and read back every
view of both levels (runs record Clean runs of make signoff).
The figures below come from that run, whose layouts equal those of the stage-by-stage runs tile-final-5 and
top-final-6. The RTL is frozen at commit 76e50b3.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 941.176 ps | tile +39.0 ps, top +110.2 ps, flat +38.9 ps | clean-3 |
| hold at FF | no negative slack | tile +8.9 ps, top +7.5 ps, flat +6.4 ps (func), +5.5 ps (shift) | clean-3 |
| hold at SS | no negative slack | tile +25.7 ps, top +17.7 ps, flat +5.4 ps (func), +4.0 ps (shift) | clean-3 |
| scan shift mode at 100 MHz | no negative slack | setup +372.7 ps, hold +4.0 ps (flat, at SS) | clean-3 |
| throughput (`bench_kilotest_cycles`) | at most 1,875 cycles per 1,000 tests | 1,249 | clean-3, sign-off bench |
| latency (`bench_latency_cycles`) | at most 64 cycles | 55 | clean-3, sign-off bench |
| SLVT share | at most 28% of cells at each level | tile 7.9%, top 1.5% | clean-3 |
| static IR drop | 1% in the tile, 2% at the top | 0.37%, 1.31% (estimate: the SRAMs have typical views only) | clean-3 |
| tile die area | at most 6,100 um2 | 6,098.8 um2 (97.362 x 62.64 um) | clean-3 |
| tile utilization | 58% | 57.8% placed, 62.5% routed (tap cells left out) | clean-3 |
| channels between tiles | at most 12 um | 10.128 um | clean-3 |
| datapath registers at scripted sites | at least 85% of the tile's flops | 98.9% scripted, all 4,388 at their sites after routing | clean-3 |
| placed cells | about 220,000 | 202,007 (8 x 22,265 in the tiles, 23,887 in the top) | clean-3 |
| global route overflow before detailed routing | none | 0 at both levels | clean-3 |
| DRC and LVS | no violation | 0 at both levels | clean-3 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, bars of both draws | pass at both levels | clean-3 |

What is open: the SRAM figures rest on typical-only views. The multicycle exceptions on the top's scan ports
rest on equivalence proofs with `scan_en` held at 0, which do not cover glitches, crossings or shift mode. The
surviving mutants are listed with their reasons in the verification notes. The thinnest margin is the flat run's
hold of +4.0 ps at the slow corner in shift, on a top input port (`tmax_value[9]`). No sign-off check is open,
so there is no `signoff/pending`. The release notes (`doc/release.rst`) give the contents, the release runs and
the limits of release 1.0.

The runs table (`runs/runs.rst`) lists the layout runs with their figures, and the records beside it give the
causes and fixes, with excerpts of the sign-off reports.

## Installing

The machine's image carries `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout with its Python
module, Verilator and the four tools of `tools/README.rst`. The rest is installed as `.ci/run` does it:

```
apt-get install make patch
python3 -m pip install pytest
```

`make prerequisites` looks for every command and Python module that `make signoff` and the project's own checks
call, and `make signoff` runs it first, so that a missing one stops the run at once with its name.

## Using the repository

The project needs the installed `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout's Python module, Verilator, Python 3.11 with pytest,
and the four tools named in `tools/README.rst`, which lists their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants at both levels, the tile through global placement with its placement check, the equivalence proof of the placed tile, `signoff run --early` on both levels, and the floorplan checks |
| `make signoff` | both levels from the sources to GDS, the ECO stage included, the full sign-off of each, then the project's own checks |
| `make tile-final tile-views`, `make top-final` | each level stage by stage under `build/`, a stage redone only when its inputs' content changes |
| `make handoff` | the hand-off views of both levels from the final databases, each read back by the tool that uses it |
| `make pictures`, `make cell-accounting`, `make hold-paths` | the layout pictures in `doc/images/`, the placed cells by class, and where the hold buffers lead |
| `make cases` | regenerates the vector files in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification, the interface, the design review, the verification notes, the
integration notes and the release notes.
