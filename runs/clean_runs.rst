==========================
Clean runs of make signoff
==========================

A clean run is one ``make signoff`` in a fresh clone whose ``build/`` points
at an empty folder. It synthesizes and lays out both levels, runs the full
sign-off of each, then the project's own checks. Runs are made with the
flow's thread counts as committed (8 for the layout tool and for sign-off).

clean-1
-------

The first clean run was made at commit b9ab4d0, which adds the revised
locked limits to the layouts of tile-final-4 and top-final-4 and changes
nothing else. It took 43 min 41 s of wall time, with a peak of 11.4 GB, and
exited 0.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func slow: setup WNS 33.6 ps TNS 0.0 ps (0 ends), hold WNS 17.1 ps TNS 0.0 ps (0 ends), ...
   PASS flat func fast: setup WNS 266.0 ps TNS 0.0 ps (0 ends), hold WNS 3.4 ps TNS 0.0 ps (0 ends), ...

Every figure came out equal to those of tile-final-4 and top-final-4: setup
+30.9 ps and +78.7 ps at the slow corner, hold +9.5 ps and +9.4 ps at the
fast corner, IR drop 0.25% and 1.96%, 21,605 and 35,949 placed cells, so
the stage-by-stage build and the clean build give the same layouts. The
record check passed against the rows of those runs. The scan shift check
passed all 2 chains of the tile and all 20 of the top, the X check passed
795 outputs, and the equivalence proof of the top passed. The latency goal,
now on ``bench_latency_cycles``, read 55 cycles against at most 64.

The run confirmed the weak points listed in the record of the closure:
global route left 44 gcell edges over capacity in the tile and 39 at the
top, the top's IR drop stood 0.3 mV under its limit, and flat hold at the
fast corner was +3.4 ps.

clean-2
-------

The second clean run was made at commit a07763f, which holds the closure's
changes. It took 44 min 7 s of wall time, with a peak of 11.1 GB, and exited 0.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func slow: setup WNS 38.9 ps TNS 0.0 ps (0 ends), hold WNS 22.1 ps TNS 0.0 ps (0 ends), ...
   PASS flat func fast: setup WNS 272.4 ps TNS 0.0 ps (0 ends), hold WNS 5.7 ps TNS 0.0 ps (0 ends), ...

Its figures equal those of tile-final-5 and top-final-5: setup +39.0 ps and
+105.4 ps at the slow corner, hold +8.9 ps and +5.6 ps at the fast corner,
IR drop 0.37% and 1.31%, 22,265 and 24,478 placed cells. The record check
passed against their rows. The scan shift check passed all 22 chains (2 in
the tile, 20 in the top), the X check passed 795 outputs, and the
equivalence proof of the top passed. ``signoff run --release`` passed at
both levels on the stage-by-stage build of the same commit, whose layouts
are identical. ``make handoff`` was not run on these layouts in this
session.

clean-3
-------

The third clean run was made at commit 76302d6, which holds the top's new
rows at the channels' mouths, the narrow via stacks to the M7 straps and the
top's layer reserves (Closure of both levels). It took 43 min 0 s of wall
time and exited 0.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func slow: setup WNS 38.9 ps TNS 0.0 ps (0 ends), hold WNS 5.4 ps TNS 0.0 ps (0 ends), ...
   PASS flat func fast: setup WNS 283.5 ps TNS 0.0 ps (0 ends), hold WNS 6.4 ps TNS 0.0 ps (0 ends), ...
   PASS flat shift slow: setup WNS 372.7 ps TNS 0.0 ps (0 ends), hold WNS 4.0 ps TNS 0.0 ps (0 ends), ...
   PASS flat shift fast: setup WNS 608.8 ps TNS 0.0 ps (0 ends), hold WNS 5.5 ps TNS 0.0 ps (0 ends), ...

Every sign-off figure equals that of tile-final-5 and top-final-6 (only the
simulator's run time differs): setup +39.0 ps and +110.2 ps at the slow
corner, hold +8.9 ps and +7.5 ps at the fast corner, IR drop 0.37% and
1.31%, 22,265 and 23,887 placed cells, and no overflowing gcell edge after
global route at either level. The record check passed against their rows.
The scan shift check passed all 22 chains (2 in the tile, 20 in the top),
the X check passed 795 outputs, and the equivalence proof of the top passed.

The flat run's worst hold paths enter at the top's input ports, which the
top's constraints time from the mean clock arrival at the top's registers.
The worst, +4.0 ps at the slow corner in shift on ``tmax_value[9]``, reads
+17.7 ps in the top's own sign-off, where that reference arrives 13.7 ps
later (424.8 against 411.1 ps). Between registers the flat run's worst hold
at the fast corner is +8.9 ps, on the tiles' ``buf_tmax_copy`` registers.

In the same clone after clean-3, ``signoff run --release`` passed at both
levels (SIGNOFF PASS, release bars applied, no check left out), and
``make handoff`` built every view of both levels and read each back in
8 min 56 s. Every other command of the README then ran as written there:
``make tile-final tile-views`` and ``make top-final`` found nothing to redo,
``make cell-accounting`` and ``make hold-paths`` gave the figures of the
specification, and ``make pictures`` and ``make cases`` rewrote the
committed pictures and vector files byte for byte. ``.ci/run`` (the test
command, ``make ci`` step by step) passed all 8 steps in 11 min 54 s in
another fresh clone of the same commit with an empty home folder.

clean-4
-------

The fourth clean run was made at commit 8c6b6dc, the first whose
``make signoff`` also builds the ECO of release 1.1 and signs off its top
as ``rtu_top_cull``. A CI run in another fresh clone went on beside it for
its first 15 minutes. ``make signoff`` stopped with exit 2 after 58 min 50 s,
at the sign-off of the 1.1 top:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rtu_top_cull (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 119.08, recorded as 63.004 (within 1.26)

The recorded power came from the full sign-off of cull-1 in the development
build, where the levels check had failed because the tile's GDS had been
rewritten after the tile's own sign-off, so the tiles' power was not counted.
``signoff run --only power,levels --record`` in the clean-4 build wrote the
measured 119.08 mW, committed as a171341. Every other figure of the three
configurations equals those of tile-final-5, top-final-6 and cull-1, and the
ECO's record and repair check are those of cull-1 line for line.

Because ``make signoff`` stopped, the own checks were run by hand in the same
clone (``make own-checks own-checks-cull``, exit 0, 12 min 2 s), and so was
the hand-off of every level (exit 0). From the own checks of the 1.1 top:

.. code-block:: text

   NOTE u_regs.debug_cull_disable is scanned: flop 447 of 955 from scan_in[16], so chain 16 is one flop longer than in the reference
   PASS chain 16: pattern out after 955 shifts, inverted
   PASS flat rtu_top_cull func slow: setup WNS 38.9 ps TNS 0.0 ps (0 ends), hold WNS 6.9 ps TNS 0.0 ps (0 ends), ...
   PASS flat rtu_top_cull func fast: setup WNS 269.9 ps TNS 0.0 ps (0 ends), hold WNS 5.8 ps TNS 0.0 ps (0 ends), ...
   PASS views of rtu_top in .../build/handoff/rtu_top_cull: LEF, pins and ports equal those in .../build/handoff/rtu_top

The figures of the 1.0 top's own checks equal those of clean-3. The clone
was then moved to commit 622c175 (records and documents only), and
``signoff run signoff/rtu_top_cull.toml --release`` on the same build gave
SIGNOFF PASS (31 passed, 21 min 19 s), its record check now reading the
measured power. A clean run at one commit in which all three configurations
pass has not been made yet.

clean-5
-------

The fifth clean run was made at commit 215d073 on a machine new to the
project, in a fresh clone whose ``build/`` pointed at an empty folder, with
an empty home folder. Its first start stopped within seconds with exit 2:

.. code-block:: text

   missing Python module: pytest in python3
   prerequisites of make signoff missing, see Installing in README.md

pytest was then installed as the README's Installing section gives it
(``python3 -m pip install pytest``), and ``make signoff`` started again in
the same clone. It exited 0 after 76 min 23 s. A CI run (``.ci/run``, in
another fresh clone with an empty home folder) went on beside it for its
first 12 min 48 s and passed all 10 steps.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top func fast: setup WNS 283.5 ps TNS 0.0 ps (0 ends), hold WNS 6.4 ps TNS 0.0 ps (0 ends), ...
   PASS flat rtu_top shift slow: setup WNS 372.7 ps TNS 0.0 ps (0 ends), hold WNS 4.0 ps TNS 0.0 ps (0 ends), ...
   PASS flat rtu_top_cull func slow: setup WNS 38.9 ps TNS 0.0 ps (0 ends), hold WNS 6.9 ps TNS 0.0 ps (0 ends), ...
   PASS flat rtu_top_cull func fast: setup WNS 269.9 ps TNS 0.0 ps (0 ends), hold WNS 5.8 ps TNS 0.0 ps (0 ends), ...
   PASS flat rtu_top_cull shift slow: setup WNS 372.7 ps TNS 0.0 ps (0 ends), hold WNS 4.0 ps TNS 0.0 ps (0 ends), ...
   PASS flat rtu_top_cull shift fast: setup WNS 608.1 ps TNS 0.0 ps (0 ends), hold WNS 4.9 ps TNS 0.0 ps (0 ends), ...
   NOTE u_regs.debug_cull_disable is scanned: flop 447 of 955 from scan_in[16], so chain 16 is one flop longer than in the reference
   PASS chain 16: pattern out after 955 shifts, inverted
   rtu_top: EQUIVALENT (exit 0) in 1.7 s, build/rtu_top_cull/final.v

Every sign-off figure of the three configurations equals that of
tile-final-5, top-final-6 and cull-1 (and of clean-3 and clean-4): setup
+39.0, +110.2 and +111.7 ps at the slow corner, hold +8.9, +7.5 and +7.6 ps
at the fast corner, IR drop 0.37%, 1.31% and 1.31%, 22,265, 23,887 and
23,915 placed cells, power 7.01, 119.20 and 119.08 mW. The ECO's goals read
41 cells added, 13 removed, 0 moved, 0 resized and 136 nets rerouted, and
the record check passed in all three. The own checks passed. On each top:
flat timing with the eight tiles in both modes at both corners, the scan
shift through all 20 chains, the four-state check (795 outputs each), the
SLVT share (1.5% on both; 7.9% in the tile) and the equivalence proof of
the top's netlist against its RTL, the 1.1 top against the patched RTL. On
the tile and the 1.0 top: the model tests, the scan shift through the
tile's 2 chains, the floorplan checks and the datapath sites (4,388 of
4,388 registers at their sites).

In the same clone after clean-5, ``signoff run signoff/rtu_top_cull.toml
--release`` gave SIGNOFF PASS (31 passed, release bars applied, no check
left out), and ``make handoff``, beside it, built every view of the tile,
the 1.0 top and the 1.1 top and read each back (exit 0, no failed line,
19 min 35 s). The merged GDS of each level defines every cell once, the
1.1 views' LEF, pins and ports equal those of 1.0, and the hand-off SPEF
holds 9.3% more capacitance than sign-off's extraction in the tile and 3.9%
more on each top, as on clean-4. Release 1.1 is named at commit 215d073.

clean-6
-------

The sixth clean run was made at commit fb627fa in a fresh clone whose
``build/`` pointed at an empty folder, with an empty home folder, after the
1.125 GHz grade joined ``make signoff``. It exited 0 after 124 min 51 s. A
CI run (``.ci/run``, in another fresh clone with an empty home folder) went
on beside it and passed all 12 steps in 14 min 22 s.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rtu_top_fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top func slow at 941.176 ps: setup WNS 38.9 ps TNS 0.0 ps (0 ends), hold WNS 5.4 ps ...
   PASS flat rtu_top_cull shift slow at 10000.000 ps: setup WNS 372.7 ps TNS 0.0 ps (0 ends), hold WNS 4.0 ps ...
   PASS flat rtu_top_fast func slow at 888.889 ps: setup WNS 33.8 ps TNS 0.0 ps (0 ends), hold WNS 20.6 ps ...
   PASS flat rtu_top_fast func fast at 888.889 ps: setup WNS 223.6 ps TNS 0.0 ps (0 ends), hold WNS 8.1 ps ...

The final DEFs of ``rtu_tile``, ``rtu_top`` and ``rtu_top_cull`` are byte
for byte those of clean-5, the ECO's record differs only in its run times,
and every sign-off figure of the three equals clean-5's. Those of
``rtu_tile_fast`` and ``rtu_top_fast`` equal tile-fast-4 and top-fast-4,
whose final DEF and GDS the run rebuilt byte for byte, and the record check
passed in all five. The own checks of the three tops passed, each timer
printing the period it timed. The fast top is open only on run ``apb`` of
the locked testbench and the checks that need it (``tb/pending``).

In the same clone after clean-6, ``signoff run --release`` gave SIGNOFF PASS
on ``signoff/rtu_tile_fast.toml`` and SIGNOFF FAIL on
``signoff/rtu_top_fast.toml`` on its four open checks, as the release bars
require. ``make handoff`` in the same clone built and read back the views of
all five levels (exit 0, no failed line, 29 min 28 s), with the LEF, pins
and ports of the 1.1 top and of both fast levels equal to 1.0's. A second
CI run at commit be67a25 passed all 12 steps in 17 min 2 s. Release 1.2 is
not named.

clean-7
-------

The seventh clean run was made at commit cd96ca1 in a fresh clone whose
``build/`` pointed at an empty folder, with an empty home folder, after the
bench's APB start was fixed by a locked patch and the fast tile got its
placement padding. It exited 0 after 144 min 37 s. A CI run (``.ci/run``,
in another fresh clone with an empty home folder) went on beside it and
passed all 12 steps in 17 min 23 s.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top_fast func fast at 888.889 ps: setup WNS 226.9 ps ... hold WNS 4.4 ps ...
   PASS flat rtu_top_fast shift fast at 10000.000 ps: setup WNS 573.8 ps ... hold WNS 3.9 ps ...
   apb_start_probe: PASS: 1 probed writes start in pclk's low phase   (each of the four benches)
   apb-start-probe-bad: the probe failed on the bench without the APB patch, as it must

The final DEFs of ``rtu_tile``, ``rtu_top`` and ``rtu_top_cull`` are byte
for byte those of clean-5, and the ECO's record reads 41 cells added, 13
removed, 0 moved, 0 resized, 136 nets rerouted. The final DEFs of ``rtu_tile_fast`` and
``rtu_top_fast`` are byte for byte those of tile-fast-6 and top-fast-5 (the
tile's GDS too), and their sign-off figures equal those runs': setup
+42.5 and +78.4 ps, hold +8.7 and +6.2 ps, 22,592 and 24,706 placed cells,
IR drop 0.35% and 1.55%, 7.40 and 124.29 mW, core clock insertion delay of
the fast top 445.3 ps at the slow corner, mutants 30 of 30 and 19 of 20 in
the tile, 28 of 30 and 15 of 20 in the top. The record check passed in all
five. The own checks of the three tops passed, the APB start probe of all
four benches among them.

In the same clone after clean-7, ``signoff run --release`` gave SIGNOFF PASS
on ``signoff/rtu_tile_fast.toml`` (29 passed) and on
``signoff/rtu_top_fast.toml`` (31 passed), each with the release bars and
its own output folder. ``make handoff`` in the same clone, after them, built
and read back the views of all five levels (exit 0, no failed line,
29 min 50 s), with the LEF, pins and ports of the 1.1 top and of both fast
levels equal to 1.0's. Release 1.2 is named at commit cd96ca1.

clean-8
-------

The eighth clean run was made at commit 7748cec in a fresh clone whose
``build/`` pointed at an empty folder, with an empty home folder. It is the
first with eight configurations and with the chains of ``make signoff``
two at a time. A first start at commit 477f25b (the chains under ``make -j
2`` without ``-j 1`` inside them) failed after 20 minutes and was stopped: the
fast tile's floorplan ran beside its synthesis and found no synthesized
database. Commit 7748cec runs every make inside a chain one job at a time,
and the run started again from an empty folder. It exited 0 after 157 min 50 s.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top_spare func fast at 941.176 ps: setup WNS 256.4 ps ... hold WNS 6.8 ps ...
   PASS flat rtu_top_metal shift fast at 10000.000 ps: setup WNS 614.1 ps ... hold WNS 6.9 ps ...
   SPARE CHECK PASS                        (tile, top, and the metal change with its spares named)
   METAL LAYERS PASS: only nets differ
   metal-layers-bad: the check failed on the layout of release 1.0, as it must

The final DEFs of ``rtu_tile``, ``rtu_top``, ``rtu_top_cull``,
``rtu_tile_fast`` and ``rtu_top_fast`` are byte for byte those of clean-7.
Those of ``rtu_tile_spare``, ``rtu_top_spare`` and ``rtu_top_metal`` are
byte for byte those of tile-spare-1, top-spare-2 and metal-5 of the
development build, and the record check passed in all eight. The own
checks of all five tops passed, with the spare checks and their five bad
DEFs and the metal-layers check and its failing run.

In the same clone, ``signoff run --release`` was started on each new
configuration as soon as its sign-off in the clean run had passed, with
four threads and an output folder of its own: SIGNOFF PASS on
``rtu_tile_spare`` (29 passed), ``rtu_top_spare`` (31) and ``rtu_top_metal``
(31). When ``make signoff`` ended, the run's own script started its release
loop, which was stopped at once, but not before it had emptied the tile's
release folder and log; ``signoff run --release`` on
``signoff/rtu_tile_spare.toml`` was then made again in the same clone with
eight threads and gave SIGNOFF PASS (29 passed). The targets of ``make handoff`` ran in the same clone in two parts,
those of 1.0, 1.1 and 1.3 while the fast chain ran (41 min 16 s, exit 0,
no failed line) and those of the fast levels after the clean run ended
(11 min 26 s, exit 0, no failed line). The LEF, pins and ports of every later level equal 1.0's, and
the hand-off SPEF of the spare tile is +9.5% and of both new tops +3.8% over
sign-off's. CI (``.ci/run``, another fresh clone, empty home folder) passed
13 steps in 18 min 45 s at commit 477f25b, beside the clean run's first
start. Release 1.3 is named at commit 7748cec.

clean-9
-------

The ninth clean run was made at commit b21c774 in a fresh clone whose
``build/`` pointed at an empty folder, with an empty home folder. It is the
first with nine configurations: the compact top of release 1.4 is laid out,
signed off and checked at the end of the chain of the spare levels. It
exited 0 after 140 min 26 s.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_tile_spare: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top_compact func fast at 941.176 ps: setup WNS 259.5 ps ..., hold WNS 2.8 ps ...
   PASS flat rtu_top_compact shift fast at 10000.000 ps: setup WNS 683.5 ps ..., hold WNS 3.3 ps ...
   rtu_top: EQUIVALENT (exit 0) in 3.9 s, build/rtu_top_compact/final.v
   apb-start-probe-bad: the probe failed on the bench without the APB patch, as it must

The first four sign-offs started before the locked files were reachable
from the clone's place, so their lock check had nothing to compare (not
applicable); the other five compared the lock and passed it. After the
clean run, ``signoff run --only lock`` on each of the four, in the same
clone with an output folder of its own, passed (3 of 3 items each).

The final DEFs of ``rtu_tile``, ``rtu_top``, ``rtu_top_cull``,
``rtu_tile_fast``, ``rtu_top_fast``, ``rtu_tile_spare``, ``rtu_top_spare``
and ``rtu_top_metal`` are byte for byte those of clean-8, and that of
``rtu_top_compact`` is byte for byte that of compact-22 of the development
build; the record check passed in all nine. The own checks of all six tops
passed, the compact top's with the figures of compact-22 (flat timing 4/4,
earliest operand bit 30.0 ps at FF with no pin below 5 ps, scan shift of 20
chains, four-state check of 795 outputs, equivalence, spare check, floorplan
check and its eight bad floorplans).

In the same clone, ``signoff run --release`` on
``signoff/rtu_top_compact.toml`` (eight threads, an output folder of its
own) started when ``make signoff`` ended and gave SIGNOFF PASS with the
release bars (31 passed) in 22 min. ``make handoff`` in the same clone, after it, built and read back
the views of all nine levels (exit 0, no failed line, 67 min 32 s). The LEF,
pins and ports of every later level of 1.0's outline equal 1.0's, and the
compact top's netlist ports, Liberty pins and bus types and its abstract's
pin names, directions, uses, edges and order along each edge equal 1.0's;
its hand-off SPEF is +5.0% over sign-off's. CI (``.ci/run``, another fresh clone, empty
home folder) passed 14 steps in 19 min 5 s at commit cd8117e, beside the
clean run, and in 19 min 4 s at commit 48f2a92 alone. Release 1.4 is named at commit b21c774.

clean-10
--------

The tenth clean run was made at commit 364c1f2 in a fresh clone whose
``build/`` pointed at an empty folder, with an empty home folder. It is the
first with the APB ready mend: the compact top is laid out as in clean-9 up
to its base, then mended in metal, signed off and checked, and its own
checks end with the compact bench on the RTL of release 1.3. It exited 0
after 138 min 39 s.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top_compact func fast at 941.176 ps: setup WNS 259.7 ps ..., hold WNS 3.0 ps ...
   PASS flat rtu_top_compact shift fast at 10000.000 ps: setup WNS 683.5 ps ..., hold WNS 3.3 ps ...
   rtu_top: EQUIVALENT (exit 0) in 2.9 s, build/rtu_top_compact/final.v
   compact-bench-unmended: run reset_apb failed on the RTL of release 1.3, as it must
   apb-start-probe-bad: the probe failed on the bench without the APB patch, as it must

Every sign-off compared the lock and passed it, and the record check passed
in all nine. The final DEFs of ``rtu_tile``, ``rtu_top``,
``rtu_tile_spare`` and ``rtu_top_compact``, and the compact top's base
before the mend, are byte for byte those of the development build of this
work (compact-mend-1); those of clean-9 were not kept, so the other five
configurations were not compared with an earlier run. The own checks of all
six tops passed, the compact top's with the spare that the mend takes
allowed its connections and the layers of the mend read against the base
(0 components changed, 5 nets on M1 to M5). CI (``.ci/run``, another fresh
clone, empty home folder) passed 14 steps in 24 min 4 s at commit e568391,
beside the clean run, and in 16 min 33 s at commit 721d23e, beside the
hand-off.

In the same clone, ``signoff run --release`` on
``signoff/rtu_top_compact.toml`` (eight threads, an output folder of its
own) started when ``make signoff`` ended and gave SIGNOFF PASS with the
release bars (31 passed) in 19 min 55 s. ``make handoff`` in the same clone,
after it, built and read back the views of all nine levels (exit 0, no
failed line, 44 min 6 s); the compact top's netlist ports, Liberty pins and
bus types and its abstract's pins, edges and order along each edge equal
1.0's, and its hand-off SPEF is +5.0% over sign-off's (167.8 against
159.7 pF). Release 1.4 is named at commit 364c1f2.

clean-11
--------

The eleventh clean run was made at commit ea8dfb8 in a fresh clone whose
``build/`` pointed at an empty folder, with an empty home folder. It is the
first with the APB ready mend of run compact-mend-3, and the compact top's
own checks end with its bench on the RTL of release 1.3 and on the first mend
of release 1.4. It exited 0 after 138 min 39 s (log written from 02:16:18 to
04:34:57), the same time as clean-10 to the second.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top_compact func fast at 941.176 ps: setup WNS 259.7 ps ..., hold WNS 3.0 ps ...
   PASS flat rtu_top_compact shift fast at 10000.000 ps: setup WNS 683.5 ps ..., hold WNS 3.3 ps ...
   rtu_top: EQUIVALENT (exit 0) in 2.3 s, build/rtu_top_compact/final.v
   compact-bench-unmended: run reset_apb failed on the RTL of release 1.3, as it must
   compact-bench-first-mend: run reset_apb failed on the first mend of release 1.4, as it must
   apb-start-probe-bad: the probe failed on the bench without the APB patch, as it must

Every sign-off compared the lock and passed it, and the record check passed
in all nine. The final DEFs of the eight configurations of releases 1.0 to
1.3 and the compact top's base before the mend are byte for byte those of
clean-10, and the compact top's final DEF is that of the development build
(compact-mend-3). The own checks of all six tops passed, the compact top's
with the four spares of the mend allowed their connections and the layers of
the mend read against the base (0 components changed, 12 nets on M1 to M6).
The compact top's sign-off gave hold +9.9 ps at FF in both modes and setup
+89.0 ps at SS, 840,919 um of wire and 120.05 mW.

In the same clone, ``signoff run --release`` on
``signoff/rtu_top_compact.toml`` (eight threads, an output folder of its
own) started when ``make signoff`` ended and gave SIGNOFF PASS with the
release bars (31 passed) in 19 min 33 s. ``make handoff`` in the same clone,
after it, built and read back the views of all nine levels (exit 0, no
failed line, 49 min 55 s); the compact top's netlist ports, Liberty pins and
bus types and its abstract's pins, edges and order along each edge equal
1.0's, and its hand-off SPEF is +5.0% over sign-off's (167.8 against
159.7 pF). CI (``.ci/run``, another fresh clone, empty home folder) passed
14 steps in 17 min 41 s at commit 25b9351, beside the ``--release`` run,
and in 18 min 0 s at commit ff48b6c, alone.
Release 1.4 is named at commit ea8dfb8.
