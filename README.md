# clarkia-RTU

clarkia-RTU is the watertight ray-triangle intersection unit of a GPU ray-tracing core. It holds 64 rays and
256 triangles, takes test requests from the traversal unit and returns one hit record per test at a fixed
cycle, 54 cycles after a request that is accepted at once. Arithmetic is IEEE binary32 with the edge functions
computed as a difference of two exact products rounded once, so a ray that crosses a closed mesh through an edge
or vertex common to two triangles hits exactly one of them. It is a two-level hard macro in ASAP7 at 1.0625 GHz: the tile `rtu_tile`
with three pipelined FMA units, placed eight times, and the top `rtu_top` with seven SRAM macros. A second
speed grade at 1.125 GHz lays out both levels again with the same function, outline and pins. Release 1.3 adds
spare cells to both levels and a first change of function in metal only, and release 1.4 is a derivative top,
`rtu_top_compact`, with the function of 1.3, a mend of `pready` at the APB reset and the ports of 1.0 in two
columns of four tiles, 20.4% smaller.

![rtu_top after routing](doc/images/rtu_top.png)

The picture shows the routed `rtu_top` of run top-final-6 (commit 76302d6), drawn by `make pictures`, which the
ECO of release 1.1 changes only by 41 small cells: the SRAM
column on the west, mirrored so that its pins face the feeder, the eight tiles in one column with 10 um
channels, and the standard cells in grey. `doc/images/rtu_tile_place.png` shows the placed tile with its
register columns and the logic of each FMA unit. `doc/images/rtu_top_fast.png` and
`doc/images/rtu_tile_fast_place.png` show the same for the 1.125 GHz grade (runs top-fast-5 and tile-fast-6, reproduced by clean-7),
whose SRAMs and tiles stand where those of 1.0 do.

## Status

Release 1.0 is commit 76302d6 and is signed off (clean run clean-3; its figures are in the release notes).

Release 1.1 is commit 215d073 and is signed off (clean run clean-5). It adds the register `DEBUG` (bit
`cull_disable`, which switches culling off for every ray) to release 1.0 as a functional ECO on the routed top,
signed off as `rtu_top_cull`; no port, pin, SRAM or tile changes. Clean run clean-5, one `make signoff` from a
fresh clone at commit 215d073 with an empty home folder, exited 0 after 76 min 23 s: SIGNOFF PASS for
`rtu_tile`, `rtu_top` and `rtu_top_cull`, and every own check passed on both tops. In the same clone,
`signoff run --release` on `signoff/rtu_top_cull.toml` gave SIGNOFF PASS, and `make handoff` built the views of
the tile and of both tops and read each back, those of 1.1 with their LEF, pins and ports equal to 1.0's. The
release notes (`doc/release.rst`) give what changed, the ECO's figures and the limits of each release. The
figures below are those of clean-5, whose layouts equal those of the stage-by-stage runs tile-final-5,
top-final-6 and cull-1. The RTL of `rtl/` is frozen at commit 76e50b3; the change of 1.1 is the patch in `eco/`.

| target | limit | measured (release 1.1) | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 941.176 ps | tile +39.0 ps, top +111.7 ps, flat +38.9 ps | clean-5 |
| hold at FF | no negative slack | tile +8.9 ps, top +7.6 ps, flat +5.8 ps (func), +4.9 ps (shift) | clean-5 |
| hold at SS | no negative slack | tile +25.7 ps, top +17.7 ps, flat +6.9 ps (func), +4.0 ps (shift) | clean-5 |
| scan shift mode at 100 MHz | no negative slack | setup +372.7 ps, hold +4.0 ps (flat, at SS) | clean-5 |
| throughput (`bench_kilotest_cycles`) | at most 1,875 cycles per 1,000 tests | 1,249 | clean-5, sign-off bench |
| latency (`bench_latency_cycles`) | at most 64 cycles | 55 | clean-5, sign-off bench |
| SLVT share | at most 28% of cells at each level | tile 7.9%, top 1.5% | clean-5 |
| static IR drop | 1% in the tile, 2% at the top | 0.37%, 1.31% (estimate: the SRAMs have typical views only) | clean-5 |
| tile die area | at most 6,100 um2 | 6,098.8 um2 (97.362 x 62.64 um) | clean-5 |
| tile utilization | 58% | 57.8% placed, 62.5% routed (tap cells left out) | clean-5 |
| channels between tiles | at most 12 um | 10.128 um | clean-5 |
| datapath registers at scripted sites | at least 85% of the tile's flops | 98.9% scripted, all 4,388 at their sites after routing | clean-5 |
| placed cells | about 220,000 | 202,035 (8 x 22,265 in the tiles, 23,915 in the top) | clean-5 |
| ECO of 1.1 | start cells kept | 41 cells added, 13 removed, 0 moved, 0 resized, 136 nets rerouted | clean-5 |
| sign-off | SIGNOFF PASS | `rtu_tile`, `rtu_top` and `rtu_top_cull` PASS | clean-5 |
| global route overflow before detailed routing | none | 0 at both levels | clean-5 |
| DRC and LVS | no violation | 0 at both levels and on the 1.1 top | clean-5 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, bars of both draws | pass at both levels and on the 1.1 top | clean-5 |

Release 1.2 is commit cd96ca1 and is signed off (clean run clean-7). It is the 1.125 GHz grade: the tile laid
out from `rtl/` and the top from the sources of 1.1 afresh at 888.889 ps, with the outline, pins, pin order and
SRAM and tile places of 1.0, signed off as `rtu_tile_fast` and `rtu_top_fast` (specification, section Speed
grade 1.125 GHz). Their testbench is that of the base with two locked patches: a 38-cycle core reset, and run
`apb` starting the CTRL write of its enable check on a falling `pclk` edge (design review, rows G1 and G5).
Clean run clean-7, one `make signoff` from a fresh clone at commit cd96ca1 with an empty home folder and an
empty `build/`, exited 0 after 144 min 37 s with SIGNOFF PASS for all five configurations (`rtu_tile`, `rtu_top`,
`rtu_top_cull`, `rtu_tile_fast`, `rtu_top_fast`), the layouts of 1.0 and 1.1 byte-identical to clean-5's, and
every own check passing on the three tops. In the same clone `signoff run --release` passed on both fast
configurations, and `make handoff` built and read back the views of all five levels. The figures of the
1.125 GHz column are clean-7's, equal to those of the stage-by-stage runs tile-fast-6 and top-fast-5. CI (`.ci/run`, fresh clone,
empty home folder) passed its 12 steps in 17 min 23 s at cd96ca1. The commits after cd96ca1 change documents,
records and the pictures only.

| target | limit | 1.0625 GHz (release 1.1) | 1.125 GHz (release 1.2) | run |
|---|---|---|---|---|
| core clock | | 941.176 ps | 888.889 ps | |
| setup at SS | no negative slack, aim +10 ps | tile +39.0 ps, top +111.7 ps, flat +38.9 ps | tile +42.5 ps, top +78.4 ps, flat +42.5 ps | clean-5, clean-7 |
| hold at FF | no negative slack | tile +8.9 ps, top +7.6 ps, flat +5.8 ps | tile +8.7 ps, top +6.2 ps, flat +4.4 ps | clean-5, clean-7 |
| scan shift at 100 MHz, flat | no negative slack | setup +372.7 ps, hold +4.0 ps (SS), +4.9 ps (FF) | setup +364.5 ps, hold +18.5 ps (SS), +3.9 ps (FF) | clean-5, clean-7 |
| core clock insertion delay at SS | fast grade at most 1.0's | 452.9 ps | 445.3 ps | clean-5, clean-7 |
| minimum low time of `rst_n` | 30 ns and four core cycles | 36 cycles | 38 cycles | specification |
| SLVT share | at most 28% | tile 7.9%, top 1.5% | tile 11.4%, top 1.9% | clean-5, clean-7 |
| static IR drop | 1% tile, 2% top | 0.37%, 1.31% | 0.35%, 1.55% (estimate: the SRAMs have typical views only) | clean-5, clean-7 |
| power (sign-off's workload) | | tile 7.01 mW, top 119.1 mW | tile 7.40 mW, top 124.3 mW | clean-5, clean-7 |
| placed cells | | tile 22,265, top 23,915 | tile 22,592, top 24,706 | clean-5, clean-7 |
| tile placed utilization | 58% plus or minus 1 | 57.8% | 58.3% | clean-5, clean-7 |
| outline, pins, pin order against 1.0 | unchanged | frozen 7/7 (1.1) | frozen 4/4 at both levels, SRAMs and tiles at 1.0's places | clean-5, clean-7 |
| global route overflow | none | 0 at both levels | 0 at both levels | clean-5, clean-7 |
| testbench, coverage, mutants | all runs pass, bars of both draws | pass | pass at both levels (top 28 of 30 and 15 of 20, the survivors of 1.1) | clean-5, clean-7 |
| sign-off | SIGNOFF PASS | `rtu_tile`, `rtu_top`, `rtu_top_cull` PASS | `rtu_tile_fast`, `rtu_top_fast` PASS, `--release` PASS on both | clean-5, clean-7 |

Release 1.3 is commit 7748cec and is signed off (clean run clean-8). It is a new base revision of the
1.0625 GHz grade with spare cells in both levels (`rtu_tile_spare`, `rtu_top_spare`), and a metal-only ECO on
the routed base (`rtu_top_metal`) that adds the register `COUNT_FREEZE` at 0x020, which holds the four counters
for a consistent read, and `ID` 0x52545503, using 40 spare gates and one spare flop with no cell added, removed,
moved or resized (specification, section Release 1.3). Clean run clean-8, one `make signoff` from a fresh clone
at commit 7748cec with an empty home folder and an empty `build/`, exited 0 after 157 min 50 s with SIGNOFF PASS for
all eight configurations, the layouts of releases 1.0 to 1.2 byte-identical to clean-7's, and every own check
passing on the five tops. In the same clone `signoff run --release` passed on the three new configurations, and
the hand-off views of every level were built and read back. CI (`.ci/run`, fresh clone, empty home folder)
passed its 13 steps in 18 min 45 s at 477f25b, beside the clean run's first start; the commits after it
change how `make signoff` schedules its chains, the cell accounting's spare class, the picture script and
documents, and CI was not run again on them. The figures are clean-8's, equal to the development runs
tile-spare-1, top-spare-2 and metal-5 (runs record Release 1.3). `doc/images/rtu_top_spare.png` shows the spare
clusters of the top in red.

| target | limit | spare base (`rtu_tile_spare`, `rtu_top_spare`) | metal-only ECO (`rtu_top_metal`) | run |
|---|---|---|---|---|
| setup at SS, 941.176 ps | no negative slack | tile +33.5 ps, top +105.0 ps, flat +33.6 ps | top +52.4 ps, flat +33.6 ps | clean-8 |
| hold at FF | no negative slack | tile +9.2 ps, top +6.8 ps, flat +6.8 ps (func and shift) | top +6.9 ps, flat +6.9 ps | clean-8 |
| spare cells | about 0.5% of the tile's, 1.5% of the top's cells | 119 in 7 clusters (0.53%), 393 in 23 clusters (1.60%) | 41 used (40 gates, 1 flop) | clean-8 |
| tile placed utilization, spares included | 58% plus or minus 1 | 58.0%, 4,388 scripted registers at their sites | \- | clean-8 |
| outline, pins, pin order, places against 1.0 | unchanged | frozen 4/4 at both levels, SRAMs and tiles at 1.0's places | frozen 6/6 against the base (base layers, clock tree) | clean-8 |
| metal-only change | 0 cells added, removed, moved, resized | \- | 0, 0, 0, 0; 76 nets rerouted on M1 to M7 | clean-8 |
| core clock insertion delay at SS | | 403.7 ps (1.0: 452.9 ps) | 403.7 ps | clean-8 |
| SLVT share | at most 28% | tile 8.3%, top 0.5% | 0.5% | clean-8 |
| static IR drop | 1% tile, 2% top | 0.33%, 1.31% | 1.31% | clean-8 |
| power (sign-off's workload) | | tile 6.96 mW, top 118.92 mW | 118.80 mW | clean-8 |
| testbench, coverage, mutants | all runs pass, bars of both draws | pass (tile 30/30 and 19/20, top 28/30 and 15/20) | pass (28/30 and 15/20, the survivors of 1.1) | clean-8 |
| sign-off | SIGNOFF PASS | PASS, `--release` PASS on both | PASS, `--release` PASS | clean-8 |

Release 1.4 is commit ea8dfb8 and is signed off (clean run clean-11). It is `rtu_top_compact`, a derivative top with the function of 1.3 (the sources with both patches of
1.1 and both metal patches, synthesized afresh), the spare tile of 1.3 unchanged and the ports of 1.0, in two
columns of four tiles: column A mirrored so that the operand, clock, reset and scan pins of all eight tiles face
the 12 um channel between the columns (specification, section Release 1.4). Each operand bit reaches its pins
through two or three buffers at the mouths of the channels between the rows of tiles, each fed along its own
channel, so that no channel carries more than 329 of the bus's wires and the global route has no edge over
capacity. It also carries the APB ready mend: the bridge presents a response only to an access whose access
phase the master holds when the response is loaded, and `pready` is 0 from just after the second `pclk` edge that
samples `presetn` low until the APB side leaves its reset, so an access that the master begins at or after the
first such edge waits and is performed after the reset with its own response. The mend is a patch of the sources
applied after those of 1.3 and is made in metal on the routed layout of compact-22 from four spare gates of the
bridge's cluster, with no cell added, removed, moved or resized (run compact-mend-3). Releases 1.0 to 1.3, and
commits b21c774 and 364c1f2, which were named 1.4 before, keep a fault there (release notes). The design scripts
and RTL patches of the earlier mends stay in `eco/retired/`, outside the build and CI, each in a folder named by
the commit at which it runs: 364c1f2, and 972b567, whose mask from the synchronizer's first flop failed the
sign-off's crossings check (runs record, compact-mend-2).

Clean run clean-11, one `make signoff` from a fresh clone at commit ea8dfb8 with an empty home folder and an
empty `build/`, exited 0 after 138 min 39 s with SIGNOFF PASS for all nine configurations, the lock and record
checks passing in every one, the final DEFs of releases 1.0 to 1.3 and of the compact top's base byte-identical
to clean-10's, and every own check passing on the six tops, among them the compact top's bench failing in run
`reset_apb` on the RTL of 1.3 and on the first mend of 1.4, as it must. In the same clone `signoff run --release`
on `signoff/rtu_top_compact.toml` gave SIGNOFF PASS with the release bars (31 passed, 19 min 33 s), and `make
handoff` built and read back the views of all nine levels (exit 0, no failed line, 49 min 55 s), the compact
top's ports and pin order equal to 1.0's and its hand-off SPEF +5.0% over sign-off's. CI (`.ci/run`, fresh
clone, empty home folder) passed its 14 steps in 17 min 41 s at 25b9351, beside `--release`, and in 18 min 0 s
at ff48b6c, alone. The figures are
clean-11's, equal to those of the development run compact-mend-3; the release notes (`doc/release.rst`) have
the section of 1.4. The commits after ea8dfb8 change documents, the runs record, the sign-off record of the
compact top's figures and `eco/retired/` only.

<img src="doc/images/rtu_top.png" width="270" alt="rtu_top of release 1.0 after routing"> <img src="doc/images/rtu_top_compact.png" width="375" alt="rtu_top_compact of release 1.4 after routing">

The pictures show the routed top of 1.0 (left) and `rtu_top_compact` (right) at the same scale, drawn by
`make pictures` from the layouts of top-final-6 and compact-22; the mended layout of compact-mend-3 draws the
same picture, byte for byte: the SRAM
column on the west, the feeder, column A (`u_tile_0` to `u_tile_3`, mirrored) and column B (`u_tile_4` to
`u_tile_7`), and the spare clusters in red. `doc/images/rtu_top_compact_congestion_2.png` shows the global
route of the first placed floorplan (run compact-2) with its gcell edges over capacity.

| target | limit | `rtu_top_compact` (release 1.4) | `rtu_top` (1.0) / `rtu_top_spare` (1.3) | run |
|---|---|---|---|---|
| die area | at most 94,500 um2 | 93,630 um2 (306.342 x 305.640 um) | 117,566 um2 (196.938 x 596.970 um) | clean-11 |
| cells, taps and macros over the core | | 71.9% | 50.2% / 50.4% | clean-11 (sign-off's figure; `make top-utilization` gives the same) |
| setup at SS, 941.176 ps | no negative slack | +89.0 ps (func), +485.0 ps (shift) | 1.3: +105.0 ps | clean-11 |
| hold at FF | no negative slack | +9.9 ps (both modes, `penable` into the ready register through the mend's spares) | 1.3: +6.8 ps | clean-11 |
| flat timing with eight spare tiles | no negative slack | setup +33.5 ps; hold +3.0 ps (FF, func), +3.3 ps (FF, shift), +24.2 ps (SS) | 1.3: +33.6 ps, +6.8 ps | clean-11 |
| earliest operand bit at a tile pin, FF | at least 5 ps | 30.0 ps, every pin of every tile | 1.3: 5.0 ps | clean-11 |
| core clock insertion delay at SS | | 383.5 ps | 1.3: 403.7 ps | clean-11 |
| static IR drop | 2% | 1.31% | 1.3: 1.31% | clean-11 |
| power (sign-off's workload) | | 120.05 mW | 1.3: 118.92 mW | clean-11 |
| placed cells | | 31,228 (8,147 hold buffers, 376 spare cells) | 1.3: 24,914 (5,328, 393) | clean-11 |
| global route overflow | none after every round of repair | 0 | 0 | clean-11 |
| DRC and LVS | no violation | 0 | 0 | clean-11 |
| ports and pin order against 1.0 | unchanged | frozen 2/2 (`ports`, `pin_order`), hand-off comparison PASS | | clean-11 |
| testbench, coverage, mutants | all runs pass, bars of both draws | pass (100% lines and branches, 28/30 and 15/20), run `reset_apb` failing on the RTL of 1.3 and on the first mend of 1.4 | 1.3: same | clean-11 |
| APB ready mend in metal | no cell added, removed, moved or resized | 0, 0, 0, 0; 12 nets rerouted on M1 to M6, 4 spares used | | clean-11 |
| sign-off | SIGNOFF PASS | PASS (31 passed), `--release` PASS | | clean-11 |

What is open in release 1.4: the compact top's hold repair added 8,147 buffers against 1.3's 5,328 (`make
hold-causes`): 1,543 more on scan links, 1,483 of them from the ECO stage's 17 ps hold margin, which flat timing
of the west input ports needs; 455 more on the hit record's outputs, whose registers are clocked 41.7 ps before
the ports' reference at FF; 353 more in front of flops; and 468 more on the SRAMs' inputs and the logic on their
nets, of which 425 at `u_tri_store_3`, whose clock comes 7.9 ps later against its launching registers than in
1.3. The rest of the SRAMs' rise is not explained by their final skew or wire. The flat hold margin at FF is
thin (+3.0 ps on a west input register). The compact top's clock tree is 20.2 ps shorter than 1.3's at SS, so a
chip's tree built for an earlier top must be balanced again. The mend lowers the top's hold at FF from +13.8 ps
to +9.9 ps, on `penable` into the ready register through two of its spares. `ID` reads 0x52545503 in every
version of 1.4, so software cannot tell the mended top from commits b21c774 and 364c1f2. No mutant lands on the
mend; the bench shows that a `DEBUG` write held by the APB reset is not lost but not that it takes effect only
once, and its master always leaves the abandoned access at the first edge that samples `presetn` low (verification
notes, Release 1.4). The interface specification states that `pready` is 0 from just after the second such edge,
and before it only for an access that the master has left, because a mask from the synchronizer's first flop
fails the sign-off's crossings check (runs record, compact-mend-2).

What is open in release 1.3: the spare tile's global route ends with one gcell edge one track over the router's
adjusted capacity (free tracks left, detailed routing clean), which three changes of global placement did not
remove. A change in which all four counters took `freeze` one core edge late would pass the bench, which sees
only the ports; the layout's own edge is covered by the equivalence check, which does not print its pairing of
`spare_c17_flop0` with `u_regs.count_freeze`. The mutant draw placed no mutant in the `COUNT_FREEZE` logic
(hand-made faults stand in). The spare top's hold repair added 5,328 buffers against 1.0's 4,281 and its clock
tree is 49.2 ps shorter, so a chip's tree built for 1.0 must be balanced again; the earliest operand bit
reaches a tile 5.0 ps after its clock at FF, at the tile's 5 ps minimum budget (flat hold +6.8 ps). The scan
chains are longer by the spare flops. The fast top's insertion delay rise of 18.7 ps (release 1.2) was not
examined further, because the database of top-fast-4 is no longer kept.

What else is open: nothing of the earlier issues. The SRAM figures rest on typical-only views. The multicycle
exceptions on the top's scan ports rest on equivalence proofs with `scan_en` held at 0, which do not cover
glitches, crossings or shift mode. The surviving mutants are listed with their reasons in the verification
notes; the draw on the 1.1 sources placed none in the `DEBUG` logic, for which hand-made faults stand in. The
thinnest margins are flat hold: +3.9 ps at the fast corner in shift on the fast top's input port `ray_sz[11]`,
+4.4 ps in func on a scan input inside a fast tile, and +4.0 ps at the slow corner in shift on the 1.0 top's
input port `tmax_value[9]`. The latest operand bit reaches a fast tile 615.7 ps after the tiles' mean clock,
4.3 ps inside its 620 ps budget; the tile's operand budget of 1.0 (450 ps) understates the top's operand bus
(595 ps measured), which flat timing covers. The fast top's clock insertion delay rose by 18.7 ps with the
padded fast tile (to 445.3 ps, 7.6 ps under 1.0's), and the cause was not examined. The benches of 1.0 and 1.1
start the CTRL write of run `apb` in `pclk`'s low phase only through their count of `clk` edges (verification
notes, The 1.125 GHz grade).

The runs table (`runs/runs.rst`) lists the layout runs with their figures, and the records beside it give the
causes and fixes, with excerpts of the sign-off reports. The ECO has its own record, Top: the ECO of release 1.1.

## Installing

The machine's image carries `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout with its Python
module, Verilator and the four tools of `tools/README.rst`. The rest is installed as `.ci/run` does it:

```
apt-get install make patch
python3 -m pip install pytest
```

`make signoff` also needs the solver z3 (`apt-get install z3`), by which the ECO of release 1.1 proves which
registers changed; CI does not call it.

`make prerequisites` looks for every command and Python module that `make signoff` and the project's own checks
call, and `make signoff` runs it first, so that a missing one stops the run at once with its name.

## Using the repository

The project needs the installed `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout's Python module, Verilator, z3, Python 3.11 with pytest,
and the four tools named in `tools/README.rst`, which lists their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`) | the test command: model tests, `signoff run --only lock,design,bench` on both levels, on the 1.1 top, on both fast levels (with the read-back of the fast bench's period and reset length) and on the metal-only change of 1.3 and on the compact top of 1.4, coverage and mutants of the tile and of the 1.1 top, the tile through global placement with its placement check, the equivalence proof of the placed tile, `signoff run --early` on both levels and on the fast tile, and the floorplan checks |
| `make signoff` | the prerequisites and the copies of the patched sources, the layouts of 1.0, then three chains two at a time, each level's full sign-off after its layout: 1.0 and the functional ECO of release 1.1 (with its repair check), both levels of the 1.125 GHz grade, and the spare base of release 1.3 with its metal-only change followed by the compact top of 1.4; each chain ends with the project's own checks on its tops |
| `make tile-spare-final tile-spare-views`, `make top-spare-final`, `make metal-final` | the spare tile and top of release 1.3 stage by stage under `build/rtu_tile_spare` and `build/rtu_top_spare`, and the metal-only change on the routed spare top under `build/rtu_top_metal` (`make metal-patch` designs it, `make metal-eco` applies it) |
| `make metal-sources`, `make metal-bench`, `make metal-mutants`, `make metal-synth` | the sources of the metal-only change (the patches of 1.1, then `eco/rtu_top_metal_rtl.patch` and `eco/rtu_top_metal_tb.patch`), its testbench, its coverage and mutants, and the synthesis that its equivalence is checked against |
| `make top-compact-final`, `make own-checks-compact`, `make handoff-compact` | the compact top of release 1.4 stage by stage under `build/rtu_top_compact` on the spare tile's views and the synthesis of the sources of 1.3 up to `make top-compact-base`, then the APB ready mend in metal (`make compact-patch` designs it, `make compact-mend` applies it), its own checks (with `make floorplan-check-compact-bad`, `make tile-port-arrival CHECK_TOP=rtu_top_compact ARRIVAL_EARLIEST=5`), and its hand-off views compared with 1.0's by ports and pin order (with `make handoff-compare-bad`) |
| `make top-utilization`, `make compact-design` | cells, taps and macros over the core of the tops of 1.0, 1.3 and 1.4, and the compact top's configuration and design checks |
| `make compact-sources`, `make compact-bench`, `make compact-bench-unmended`, `make compact-bench-first-mend`, `make compact-mutants`, `make compact-synth` | the mended sources of 1.4 (the patches of 1.3, then `eco/rtu_top_compact_rtl.patch` and `eco/rtu_top_compact_tb.patch`), their testbench (CI), the same bench on the RTL of 1.3 and on the first mend of 1.4 (the fault `checks/pready_first_mend.patch`), whose run `reset_apb` must fail on both, coverage and mutants, and the synthesis that the mended layout's equivalence is checked against |
| `make own-checks-spare`, `make own-checks-metal` | the own checks of the spare base (with `make spare-check-tile spare-check-top spare-check-bad`) and of the metal-only change (with `make metal-layers metal-layers-bad`, the layers that it changed) |
| `make tile-fast-final tile-fast-views`, `make top-fast-final` | the levels of the 1.125 GHz grade stage by stage under `build/rtu_tile_fast` and `build/rtu_top_fast` |
| `make fast-sources`, `make fast-bench`, `make fast-early` | the sources of the fast levels (with the bench's 38-cycle reset and its CTRL write of run `apb` on a falling `pclk` edge, the two locked patches of the grade), their testbench with the read-back of period and reset length, and the early sign-off of the placed fast tile |
| `make own-checks-fast`, `make tile-port-arrival CHECK_TOP=rtu_top_fast` | the own checks of the fast grade (with the APB start probe below), and the arrival of the top's wiring at the tiles' pins from which the tile's budgets follow |
| `make apb-start-probe`, `make apb-start-probe-bad` | the phase of `pclk` in which run `apb` starts the CTRL write of its enable check, in the benches of 1.0 and 1.1 at 941.176 ps and of the fast top at 888.889 ps (each must start with `pclk` low), and the probe seen failing on the fast top's bench without the APB patch |
| `make tile-final tile-views`, `make top-final`, `make cull-final` | each level and the 1.1 ECO stage by stage under `build/`, a stage redone only when its inputs' content changes |
| `make cull-sources`, `make cull-bench`, `make cull-mutants` | the patched copy of `rtl/` and `tb/` for 1.1, its testbench, and its coverage and mutants |
| `make own-checks`, `make own-checks-cull` | the project's own checks on the 1.0 top with the tile, and on the 1.1 top |
| `make handoff` | the hand-off views of both levels, of the 1.1 top, of both fast levels, of the three levels of 1.3 and of the compact top of 1.4 from the final databases, each read back by the tool that uses it, with the LEF, pins and ports of every later level compared with 1.0's (those of the compact top by ports and pin order) and the hand-off SPEF with sign-off's |
| `make pictures`, `make cell-accounting`, `make hold-paths`, `make hold-causes` | the layout pictures in `doc/images/`, the placed cells by class, where the hold buffers lead, and why the tops of 1.0, 1.3 and 1.4 differ in them |
| `make scan-enable-arrival`, `make clock-tree-top` | the arrival of `scan_en` at every scan enable pin, and the top's clock tree by level |
| `make prerequisites` | every command and Python module that `make signoff` needs |
| `make cases` | regenerates the vector files in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification, the interface, the design review, the verification notes, the
integration notes and the release notes.
