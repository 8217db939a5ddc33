==========================
clarkia-RTU verification
==========================

The design is verified against a bit-exact reference model in Python
(``model/rtu_model.py``) by a self-checking top-level testbench
(``tb/rtu_tb.sv``), which was written from the clarkia-RTU specification and
the interface specification by an engineer who did not write the RTL. The
model writes the command streams of ``tests/cases/`` with the expected record
of every test (``model/gen_cases.py``), and the testbench checks each record
bit for bit at its fixed cycle. The tile is tested where it stands, inside
the top.

Testbench runs
==============

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. The ten runs take about
3 s together in Verilator.

==========  =================================================================
run         content
==========  =================================================================
workload    1,000 tests with requests always valid; prints
            ``FIGURE kilotest_cycles`` (1,249) and gives the activity for power
latency     40 tests, each to an idle port; prints ``FIGURE latency_cycles``
            (55, the longest time from a request's first valid cycle)
arith       directed arithmetic: the exact-product cases of R3, the underflow
            pair, edges and vertices common to two or more triangles at unit
            and 2^-63 scale, horizontal edges, cancellation, overflow,
            infinities and NaNs, each group exactly one hit where the
            geometry asks for it
random      800 tests over random rays in all six permutations, with cull
tmax        R1 and R5, the same-cycle bypass, two updates of one slot, a
            launch and an update of one slot at one edge
first       the first test of all 64 slots after reset
reset_core  ``rst_n`` pulses in mid-traffic within issue and write phases
            with every valid held high (R4), an access in the first cycle
            after reset, the minimum length
reset_apb   ``presetn`` alone in the middle of APB accesses
reset_both  both resets together at their minimum lengths, and ``rst_n``
            asserted in each cycle of an APB access
apb         the register map, the enable against streaming requests, the
            error flag, the counters, ``pslverr``
==========  =================================================================

Unit testbenches under ``tb/unit/`` check the FMA unit against 22,142 model
vectors, the tile against 1,075 tile vectors back to back, with gaps and with
resets, and the feeder and the APB bridge cycle by cycle.

Coverage and mutants
====================

Sign-off measures line and branch coverage over all runs and draws mutants
from the RTL. At the tile's sign-off run every line and branch was covered,
with 30 of 30 mutants caught in the full draw and 19 of 20 in control logic.
The mutants that survived a run got better tests where a port can show them.
Those below remain, because no port can show them under the testbench's
start state:

======================================  ======================================
mutant                                  reason
======================================  ======================================
rounding carry stuck at 0 in the        the normal path packs an exponent of
overflow test of ``rtu_fma_round``      255 with a zero fraction, which is
                                        infinity; a miter of the two rounding
                                        steps with free inputs proved them
                                        equal
tmax store read enable stuck at 1       extra reads change the read data only
                                        in cycles in which nothing takes it
stage-1 load enable of an FMA unit      the stage-1 register then loads in
stuck at 1, or a unit's issue stuck     cycles whose results no register
at 1                                    takes
stage-1 ``neg_product`` load enable     unit 0 runs only operations with
of unit 0 stuck at 0                    ``neg_product`` = 1, and the register
                                        keeps the all-ones start value; from a
                                        start of zeros it is visible
NaN test on one edge value stuck at 0   a NaN in U, V or W always reaches det,
                                        T and D, whose own tests give the miss
======================================  ======================================

Own checks
==========

These checks are the project's own, for what sign-off does not measure. Each
was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``checks/check_schedule.py``
     - the modulo schedule of the specification: every dependence, each unit's residues, port register reads; prints the length (44)
   * - ``checks/check_xprop.sh``
     - four-state simulation in which no control output is unknown after reset, on the RTL and on netlists
   * - ``checks/scan_shift.py``
     - a pattern shifted through every chain of a netlist comes out after exactly its length
   * - ``flow/tile/place_checks.tcl``
     - the placed tile: no constraint that matches nothing, no unconstrained endpoint, macros in the core, every supply pin connected
   * - ``checks/check_floorplan.py``
     - the tile's utilization, outline, pin edges, layers and chains
   * - ``checks/check_top_floorplan.py``
     - the top's channels, tile and SRAM orientation, pin edges and layers
   * - ``checks/check_slvt.py``
     - the SLVT share of standard cells (28% at most)
   * - ``checks/check_datapath_sites.py``
     - every scripted register at its site after routing, and the scripted share of the flops
   * - ``checks/clock_tree_report.tcl``
     - skew and insertion delay of a built tree
   * - ``top-equivalence``
     - the routed top equal to the RTL with the tiles and SRAMs as black
       boxes and ``scan_en`` held at 0
   * - ``checks/flat_timing.tcl``
     - setup and hold of the top with the eight tiles flat, with each copy's parasitics

Not covered
===========

Capture through the scan chains and test patterns are not generated or
simulated; the scan check covers shifting only. The multicycle paths on the
top's scan ports in ``func`` rest on the equivalence proofs of both levels
with ``scan_en`` held at 0 (targets ``tile-equivalence`` and ``top-equivalence``),
which leave ``scan_in`` free and find every functional output, tile pin and
SRAM pin equal to the RTL, which never reads ``scan_in``. These proofs do not
cover glitches, clock-domain crossings or the shift mode. The testbench starts the
design from all ones or zeros in sign-off, and from random states only in the
simulator's own runs.

Release 1.1
===========

The testbench of release 1.1 is the testbench above with the test change of
the release applied to a copy, as the RTL change is. ``make cull-sources``
applies both patches under ``build/rtu_top_cull/src``, and the design file
of the patched top names the patched testbench. The testbench in ``tb/``
stays the one of release 1.0 and still passes on it. Both releases read
their cases from ``tests/cases``.

The model takes ``DEBUG.cull_disable`` as an argument that is 0 unless it is
given, so ``make cases`` writes the files of 1.0 byte for byte as before. The
two files that it adds for 1.1, ``debug.hex`` and ``cull_disabled.hex``, carry
for every test the hit flag with the bit set (bit 207 of the command word)
and a mark that this flag is present (bit 208). A test that may take the bit
at 1 fails if its case file has no such flag.

Judging a test
--------------

The testbench keeps the changes of ``DEBUG.cull_disable`` in order and judges
every record by the acceptance time of its test. A write of ``DEBUG`` opens a
change at the ``pclk`` edge that begins its access phase, which is the edge
that samples its setup phase, and closes it at the edge at which the access
completes with ``pready`` = 1. A test accepted at or before the opening edge
must give the record of the old value, one accepted at or after the closing
edge the record of the new value, and one in between the record of either.
A core reset is a change to 0 at the fall of ``rst_n``. The tests that it
does not abort were accepted 53 edges or more before the fall, so none of
them falls between.

A write that ``presetn`` cuts short stays open until the read of ``DEBUG``
that follows the reset completes. Its new value is the value read, which
must be the old or the written one. Two checks hold every window as a whole,
because the core performs a write at one edge. Once a test of a window has
taken the new value, no later test of it may take the old one, and no test
may have taken the written value of a write that the read shows was dropped.

Runs
----

The twelve runs take 2.4 to 4.9 s together in Verilator. Every run of 1.0 is
kept with the changes below, and two runs are new.

=============  ===============================================================
run            content in 1.1
=============  ===============================================================
all            ``ID`` reads 0x52545502, and every register check also reads
               ``DEBUG``
apb            0x00C is read as ``DEBUG`` (0 after reset, 1 after all ones are
               written, 0 after 0xFFFFFFFE) where 1.0 expects ``pslverr``. The
               case for the unused bits of ``CTRL`` is unchanged and is
               followed by a read of ``DEBUG`` and by the workload, whose
               culling rays are judged with culling
debug          ``debug.hex``: 64 rays, three quarters of them with the cull
               flag, 256 triangles of both windings and 600 tests, of which
               199 change their flag with the bit set; the register checks,
               the writes in mid-traffic, the core reset and the ``presetn``
               sweep below
cull_disabled  the workload's 1,000 tests with requests always valid and
               ``DEBUG.cull_disable`` written 1 before the first; 406 hits
               against 358 with the bit clear, and ``DEBUG`` reads 1 at the
               end
=============  ===============================================================

The run debug proceeds in five steps, with the 600 tests repeated for as long
as each step needs traffic:

1. ``ID``, then ``DEBUG`` at reset, after writes of all ones, 0xFFFFFFFE, 1
   and 0x80000000, the unaligned addresses 0x00D to 0x00F, and ``CTRL``
   written all ones, which leaves ``DEBUG`` at 0.
2. The 600 tests once with the bit at 0.
3. 24 writes of ``DEBUG`` in mid-traffic, 0 to 1 and 1 to 0 in turn, with
   the other bits set in half of them and gaps of 0 to 4 ``pclk`` cycles, so
   that the windows meet the core clock at many offsets.
4. The bit written 1, ``rst_n`` held low for 36 cycles with tests streaming,
   ``DEBUG`` read as 0 after it and the tests after it judged with culling.
5. ``presetn`` pulsed alone with the bit at 1, which reads 1 afterwards. Then
   ``presetn`` falls 0 to 9 ``pclk`` cycles after the setup phase of a write
   begins, once for a write of 1 over 0 and once for 0 over 1, is held for
   30 ns, and ``DEBUG`` is read at once after it.

The register checks end on a ``pclk`` edge, so step 2 waits for the next
falling edge of the core clock before its first launch, as the command
stream of run apb does after its own checks. A launch presented while
``clk`` is high would otherwise be withdrawn before the rising edge that
takes it. In gate-level simulation this lost the launch of slot 0 whenever
the start state put the core's write phase there (from all ones and from
the second random start), and every test of slot 0 then read the unwritten
SRAM.

Results
-------

The figures below come from run bench_rtu_top_cull (``make cull-bench`` at
commit 6a7d666). Besides the ``presetn`` sweep, 31 writes were made in
mid-traffic, and 1,843 tests fell inside their windows, 59 or 60 in each. Of
these, 594 tests had records that differ with the bit, and 257 of them took
the old value and 337 the new one. The new value was first taken 30.1 ns
after the edge that begins the access phase, and the old value last taken
40.1 ns before the completing edge.

.. table:: Writes of ``DEBUG`` with ``presetn`` falling in them (run bench_rtu_top_cull)

   ============================================  ============  ============
   ``presetn`` falls, after the setup begins     write of 1    write of 0
                                                 over 0        over 1
   ============================================  ============  ============
   0 cycles (setup phase)                        dropped       dropped
   1 cycle (first access cycle)                  dropped       dropped
   2 to 6 cycles (access phase, no ``pready``)   performed     performed
   7 to 9 cycles (access completed)              performed     performed
   ============================================  ============  ============

In every case ``DEBUG`` read back the value that the tests after the read
took, and the tests between switched at most once.

Runs that must fail
-------------------

Each of these was run by hand from copies under ``build/``, outside the
committed configuration, and failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - result
   * - 1.1 testbench on the RTL of 1.0
     - all 12 runs fail on ``ID`` (0x52545501), and run cull_disabled
       fails first on its write of ``DEBUG``, which ends with ``pslverr``
   * - window that expects the new value from the edge that begins the
       access phase
     - run debug fails on the first write in mid-traffic (flag 1/0)
   * - window that expects the new value 5 ``pclk`` edges before the
       completing edge
     - run debug fails on the first write in mid-traffic
   * - the read after a cut write taken as the old value
     - run debug fails (16 tests took the value of a write that was not
       performed)
   * - ``DEBUG`` not cleared by the core reset
     - run debug fails after the core reset
   * - ``op_cull`` without ``DEBUG.cull_disable``
     - runs debug and cull_disabled fail on records
   * - ``DEBUG`` read as 0
     - runs apb, debug and cull_disabled fail
   * - bit 31 of the write data taken in place of bit 0
     - runs apb, debug and cull_disabled fail
   * - tiles 4 to 7 given the bit 20 core cycles late
     - run debug fails (a test takes the old value after one took the new)
   * - writes of ``DEBUG`` started 7 ns after a falling ``pclk`` edge, so
       that no edge samples their setup phase
     - run debug fails (an access phase without a setup phase)

A window that expects the new value one or three ``pclk`` edges before the
completing edge passes. The RTL switches at least 40.1 ns before that edge
and 30.1 ns after the opening edge, so a record differs only when the window
is five edges early. At four edges the run fails only because no window then
holds a test of the new value. A window wrong by one edge would show only on
an RTL that switches close to either edge, which the interface allows.

Coverage and mutants
--------------------

Run mutants_rtu_top_cull (``make cull-mutants`` at commit 6a7d666) covered
672 of 672 lines and 178 of 178 branches. It caught 28 of 30 mutants in the
full draw and 16 of 20 in control logic, two more of which were proved
equivalent. The draw placed no mutant in the logic of ``DEBUG``, so the
hand-made faults above stand for it. The survivors are of the kinds listed for 1.0 and cannot be shown at a
port:

======================================  ======================================
mutant                                  reason
======================================  ======================================
rounding carry stuck at 0 in the        as in 1.0, the normal path packs an
overflow test of ``rtu_fma_round``      exponent of 255 with a zero fraction,
(``u_tile_1.u_fma_2``)                  which is infinity
tmax store read enable stuck at 1       extra reads change the read data only
                                        in cycles in which nothing takes it
issue stuck at 1 in ``u_tile_7`` and    the stage-1 register then loads in
``u_tile_3`` (unit 2) and ``u_tile_0``  cycles whose results no register
(unit 1), and the schedule's issue of   takes
unit 1 in ``u_tile_3`` stuck at 1
issue of unit 0 in ``u_tile_3`` stuck   as in 1.0 (the ``neg_product`` load
at 0 (testbench of 6581f8f and later)   enable of unit 0): the register keeps
                                        its all-ones start value, which unit
                                        0's operations need
======================================  ======================================

In the full sign-off of the 1.1 top in clean run clean-5 (commit 215d073),
and again in its release run, the draw caught 28 of 30 mutants and 15 of 20
in control logic, within the bars. Its survivors are those of the table,
the last row included; the draw of the 1.0 top in the same run left the
same seven. The 1.0 list gives the ``neg_product`` survivor as visible only
from a start of zeros.

The control draws of cull-1 in the development build and of run
mutants_rtu_top_cull caught 16 of 20, one more than clean-5, because they
ran the testbench of commit 6a7d666, from before commit 6581f8f. The mutant
check of sign-off runs each run from all ones where the design without a
mutant passes from there, and from zeros otherwise. This rule was read in
the source of the sign-off command, since its help does not give it. With
the older testbench, run debug failed from a start of all ones on the RTL
too, on the records of slot 0 as in gate-level simulation, so the check ran
it from zeros. From zeros, run debug catches the stuck issue of unit 0. With
the testbench of 6581f8f every run passes from all ones, which clean-5 used
for all 12 runs, and the mutant survives as it does in 1.0. The draw itself
did not change. It is taken from the RTL with the default seed, the patched
RTL is unchanged since commit dc0e9ec, and run mutants_rtu_top_cull left
the survivors of the table but the last.

Run cull-mutants-replay (the runs' record of the ECO of release 1.1)
showed this on clean-5's mutated RTL. With the older testbench it gave
28 of 30 and 16 of 20, the stuck issue caught by run debug from zeros, and
with the committed testbench it gave every verdict of clean-5. That the
draw of cull-1 was the same and that run debug caught the one mutant there
is inferred from its inputs and its counts, because its output folder no
longer exists.

Own checks
----------

The top of release 1.1 is the routed top of 1.0 with the ECO of
``DEBUG.cull_disable`` (``build/rtu_top_cull``). ``make own-checks-cull`` runs
on it every own check that reads the final layout or the RTL of a top. The
targets ``xprop``, ``scan-shift-top``, ``flat-timing`` and ``top-equivalence``
take the make variable ``CHECK_TOP``, which is ``rtu_top`` (release 1.0) unless
it is set to ``rtu_top_cull``. The floorplan checks read the placement stage,
which the ECO does not have, and the tile is that of 1.0.

.. list-table::
   :header-rows: 1

   * - check
     - on the top of release 1.1
   * - ``checks/check_slvt.py``
     - the ECO's final DEF
   * - ``checks/check_xprop.sh``
     - the patched RTL, with the bench expecting ``ID`` = 0x52545502
   * - ``checks/scan_shift.py``
     - every chain of the ECO's layout, and each chain's length against the
       same chain of the routed top of 1.0
   * - ``checks/flat_timing.tcl``
     - sign-off's netlist and parasitics of the ECO, with the tiles of 1.0
   * - ``top-equivalence``
     - the ECO's netlist equal to the patched RTL, as for 1.0

The ECO may put ``u_regs.debug_cull_disable`` on a chain or leave it a plain
flop. The scan check prints which. A chain that holds the register must be
exactly one flop longer than in 1.0, and every other chain must keep its
length. The check only notes a netlist without the register, because the
equivalence proof is what shows that it is there.

The new parts were seen to fail on bad inputs. The chain comparison failed on
a netlist of the top of 1.0 with a flop bypassed in chain 16, and on one with
a flop added to chain 19 under another name. The equivalence proof failed on
the netlist of 1.0 against the patched RTL, first at ``prdata[0]``. The
four-state check failed on the patched RTL with the identifier of 1.0, and on
the RTL of 1.0 with that of 1.1. ``tests/test_scan_compare.py`` keeps the
cases of the chain comparison.

Not covered
-----------

A write of ``DEBUG`` in progress when ``rst_n`` falls is not judged, and the
testbench fails rather than judge it. In run gatesim_cull (sign-off's gate
simulation alone, on the synthesized and routed netlists of the ECO) all 12
runs passed on both netlists from the three random starts and from all ones.
The window figures are those of the RTL under the ``pclk`` phase of each run.

The 1.125 GHz grade
===================

Which bench each level runs
---------------------------

===================  ============================================================
level                testbench
===================  ============================================================
``rtu_tile``         ``tb/`` as released in 1.0 (36-cycle reset), at 941.176 ps
``rtu_top``          the same, at 941.176 ps
``rtu_top_cull``     ``tb/`` and ``rtl/`` with ``eco/rtu_top_cull_rtl.patch`` and
                     ``eco/rtu_top_cull_tb.patch`` (release 1.1), at 941.176 ps
``rtu_tile_fast``    ``tb/`` with ``eco/rtu_fast_reset_tb.patch`` and
                     ``eco/rtu_fast_apb_tb.patch``, at 888.889 ps
``rtu_top_fast``     the sources of 1.1 with ``eco/rtu_fast_reset_tb.patch`` and
                     ``eco/rtu_fast_apb_tb.patch``, at 888.889 ps
===================  ============================================================

Both fast levels run the testbench of their base: the tile's ten runs, and
at the top the twelve runs of release 1.1. ``make fast-sources`` copies the
sources under ``build/rtu_tile_fast/src`` and ``build/rtu_top_fast/src`` and
applies, after the patches of 1.1 at the top, the two locked patches of the
grade in this order. ``eco/rtu_fast_reset_tb.patch`` raises the core reset
from 36 to 38 cycles and changes nothing else. ``eco/rtu_fast_apb_tb.patch``
makes run ``apb`` wait for a falling ``pclk`` edge before the ``CTRL`` write
that ends its enable check (below) and changes nothing else; in the tile's
copy of the 1.0 bench its hunk lands 155 lines earlier than in the 1.1
bench. A hunk that does not apply stops the build, and both patches are
inputs of both copies, so a change of either redoes the fast benches. The
design files give the testbench the period of 888.889 ps, which it rounds
to a half period of 444 ps.

The testbench prints neither its period nor its reset length, so
``make fast-bench`` reads both back from the logs of the bench runs: every
run's clock probe must show 888 ps, ``reset_core`` must hold ``rst_n`` low
for 38 cycles a reset, and the crossing sweep of ``reset_both`` must make
one write for each offset of a 38-cycle reset. It failed on the logs of a
36-cycle testbench at 888 ps and on those of the 1.0625 GHz runs. A 36-cycle
testbench otherwise passes at 888 ps, because no run judges the reset's
length against the specification.

Run apb and the start of an APB transfer
----------------------------------------

The bench's APB driver starts the setup phase at once and assumes that it
is called on a falling ``pclk`` edge, as every access of the bench is but
one: in ``enable_check`` the ``CTRL`` write that sets ``CTRL.enable`` again
follows 100 falling edges of ``clk``. Without the APB patch, run ``apb`` of
the fast top failed in RTL and in gate-level simulation of both netlists::

   BENCH FAIL cycle 5666 (5031724): APB access phase without a setup phase

``make apb-start-probe`` copies a bench, adds one ``$display`` of ``pclk``
before that write and nothing else, runs the copy's bench with the sign-off
command, and reads the line from the log of run ``apb``; it fails unless
``pclk`` is low there. In the development build at commits 35768e2 and
f898b54 (the same benches):

=============================  ==========  ==========================  =========
bench                          clock       write starts at             ``pclk``
=============================  ==========  ==========================  =========
1.0 (``rtu_tile``)             941.176 ps  4,730.724 ns                low
1.1 (``rtu_top_cull``)         941.176 ps  5,130.132 ns                low
fast tile, both grade patches  888.889 ps  4,626.724 ns                low
fast tile, reset patch only    888.889 ps  4,624.704 ns                high
fast top, both grade patches   888.889 ps  5,026.724 ns                low
fast top, reset patch only     888.889 ps  5,025.192 ns                high
=============================  ==========  ==========================  =========

The last row is ``make apb-start-probe-bad``, which must see the probe
fail; the fast tile's row without the APB patch was a probe by hand with
the same script (``--bench tb/rtu_tb.sv --patch
eco/rtu_fast_reset_tb.patch``). So the released benches of 1.0 and 1.1
start that write in ``pclk``'s low phase at 941.176 ps, and their runs ``apb`` make a full setup phase;
they hold that only through the count of 100 ``clk`` edges, and stay as
released. The fast tile's bench, that of 1.0 without the APB monitor,
started the write in the high phase without the patch and passed; with it
the write starts in the low phase, as at the top.

Own checks of the grade
-----------------------

``make own-checks-fast`` runs on the fast levels what ``make own-checks``
runs on 1.0: the SLVT share of both levels, the floorplan checks of both,
with every SRAM and tile of the fast top at its place and orientation in
the top of 1.0 (``--same-places``), the datapath sites, the four-state
check, scan shift through every chain of the tile and the top, flat timing
with the eight fast tiles in both modes at both corners, the
equivalence of the fast top's netlist with the patched RTL, and the APB
start probe of all four benches with its failing run.

Every own script that times a level reads that level's SDC and checks the
periods that it timed against those locked for the level and mode
(``checks/locked_period.py``), prints them, and fails on a difference of
more than 0.01 ps: flat timing, the arrival of ``scan_en``, the top's clock
tree, the views of both levels, and the hand-off's SDC, port measurement
and read-back. Flat timing of the fast top given the SDC of 1.0 failed:

.. code-block:: text

   FAIL period of core_clk in func: 941.176 ps timed from constraints/rtu_top.sdc, 0.88889 ns locked in signoff/rtu_top_fast.limits.toml

``make tile-port-arrival`` times the top flat and gives, from the mean clock
arrival at the tiles' registers, the latest and earliest bit at the first
cells behind the tiles' operand and reset pins and the timing beyond their
result pins, from which the tile's budgets are derived. It failed on a
missing parasitics file and on the SDC of 1.0.

Coverage and mutants of the fast top
------------------------------------

Sign-off of top-fast-5 in the development build (commit f898b54, ``signoff
run --record``) covered every line and branch, and the mutant draw of the
fast top caught 28 of 30 mutants in the full draw and 15 of 20 in control
logic (two more proved equivalent), within the bars. Its survivors are the
seven of release 1.1 in clean-5 (section Release 1.1, Coverage and
mutants): draw numbers 11 (rounding carry of ``u_tile_1.u_fma_2``), 20 (tmax
store read enable), 92 (issue of unit 0 in ``u_tile_3`` stuck at 0), and
94, 99, 102 and 111 (issues stuck at 1 in ``u_tile_7``, ``u_tile_3`` and
``u_tile_0``), with the reasons of that table. The draw is taken from the
RTL, which the grade does not change, so it places the same mutants. The
fast tile's draw caught every mutant of the full draw and 19 of 20 in
control logic.

Not covered in the grade
------------------------

The testbench does not judge the length of the core reset, so a 36-cycle
bench would pass at 888 ps; ``make fast-bench`` reads the length back from
the logs instead. The benches of 1.0 and 1.1 start the ``CTRL`` write of run
``apb`` in ``pclk``'s low phase only through their count of ``clk`` edges;
a change of either clock's period could move it into the high phase, where
the 1.0 bench, which has no APB monitor, would not notice.

Release 1.3
===========

Which bench each level runs
---------------------------

``rtu_tile_spare`` runs the tile's bench of release 1.0 and
``rtu_top_spare`` the twelve runs of release 1.1 on the patched copy of
1.1's sources (``build/rtu_top_cull/src``), at 941.176 ps. The spares
change no function, so these benches are unchanged. ``rtu_top_metal`` runs
the sources of 1.1 with ``eco/rtu_top_metal_rtl.patch`` and
``eco/rtu_top_metal_tb.patch`` applied after them (``make
metal-sources``); a hunk that does not apply stops the build.

The bench patch was written from the specification (section COUNT_FREEZE
register) by an engineer who did not write the RTL patch. It changes the
expected ``ID`` to 0x52545503, reads ``COUNT_FREEZE`` in every register
check, moves the error reads of 0x020 in runs ``apb`` and the background
traffic to 0x024 and adds a write of 0x024 that must end with
``pslverr`` = 1. The sign-off takes at most twelve runs, so the checks of
``COUNT_FREEZE`` follow the ``DEBUG`` checks in run ``debug``, from a fresh
reset:

- The register: 0 after reset, bit 0 written and read back, bits 31:1 read
  0, accesses to 0x020 end with ``pslverr`` = 0, and accesses to 0x024 to
  0xFE0 and to the unaligned 0x021 to 0x023 end with ``pslverr`` = 1 and
  ``prdata`` = 0 and change nothing, with the bit at 0 and at 1.
- The exact rule of a write. Tests run back to back with a launch and a
  fill in every write phase, so an event falls on every core edge. The
  bench records each event at its edge (test, launch or fill accepted,
  record with ``hit_flag`` = 1 presented) and, for ten writes of 1 and ten of
  0 whose crossing falls in ten different half-cycle positions, looks for
  one core edge w inside the window that the specification gives at the
  ports such that all four counters equal their events before w (write of
  1) or count exactly their events from w on (write of 0). Under this
  traffic exactly one edge fits every time, and the run fails unless w
  falls 0 to 4 edges after a write phase for both values.
- The counters held: one to three reads of all four, 10 to 73 core cycles
  apart, while the bit is 1 and traffic runs.
- Each reset alone: a core reset with the bit at 1 clears it and the
  counters, which then count exactly the events after the reset; an APB
  reset with the bit at 1 leaves it at 1 and the counters held, and a
  write of 0 after it follows the rule above. Writes of 1 and 0 cut by
  ``presetn`` 0 to 4 ``pclk`` cycles into the access are performed once or
  not at all, and the following read decides which.
- The new ``ID``.

``make metal-bench`` passed all twelve runs at commit 49b2afe. The bench
failed on these designs, each run as run ``debug`` (the first eight with
``+test=freeze`` as a run of its own, before the checks were moved into
run ``debug``; the last with the final patch, through the sign-off's bench
step on a copy of the sources under ``build/``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - design
     - first failure printed
   * - RTL of release 1.1 (no ``COUNT_FREEZE``)
     - ``APB read of 000: ... prdata 52545502, expected ... 52545503``
   * - ``HIT_COUNT`` ignores ``freeze``
     - ``no core edge from 8548 to 8622 explains the counters after a write of 1``
   * - APB reset clears ``freeze``
     - ``APB read of 020: ... prdata 00000000, expected ... 00000001``
   * - core reset leaves ``freeze``
     - ``APB read of 020: ... prdata 00000001, expected ... 00000000``
   * - 0x024 decoded without an error
     - ``APB read of 024: pslverr 0 ..., expected pslverr 1``
   * - ``ID`` left at 0x52545502
     - ``APB read of 000: ... prdata 52545502``
   * - ``HIT_COUNT`` counts while frozen when a launch is taken at the same edge
     - ``no core edge from 8548 to 8622 explains the counters after a write of 1``
   * - ``TEST_COUNT`` alone takes ``freeze`` one edge late
     - ``no core edge from 9450 to 9524 explains the counters after a write of 0``
   * - ``HIT_COUNT`` ignores ``freeze`` (final patch)
     - ``no core edge from 19945 to 20019 explains the counters after a write of 1``

All four counters taking ``freeze`` one core edge late passed: at the ports
it looks like a write performed one edge later, inside the same window.
The specification states the rule against the edge at which
``count_freeze`` takes its value, which the ports do not show, so only a
counter out of step with the others is caught. The equivalence of the
changed layout with the synthesis of the patched RTL covers the edge of the
layout itself.

Spare cells
-----------

``make spare-check-tile`` and ``make spare-check-top`` read the routed DEF
of each spare level with the cluster table that the placement script
writes, and count the spares by type, cluster and zone against the mix of
the level's settings. Every spare gate's inputs must be on its cluster's tie
net of the right polarity, driven by the cluster's tie cell alone, its
output on no net, and its master the one of the mix, so that a resized,
threshold-swapped, removed or used spare is found. Every spare flop must
have its data input on the low tie net, its scan enable on the ``scan_en``
tree, its clock on the tree of ``clk`` (``pclk`` for the bridge's flops,
which must be on chain 19) and a chain neighbour on each side. With the
metal-only change, the spares that its patch names are allowed to be
connected and are checked only for their place in the layout and their
master. ``make spare-check-bad`` writes five bad copies of the tile's DEF
(an output joined to a net, a spare resized to SLVT, an input moved to the
other tie net, a spare removed, a flop's scan input opened) and passes only
if the check fails on each with the fault that was put in.

Own checks of release 1.3
-------------------------

``make own-checks-spare`` runs on the spare base what ``make own-checks``
runs on 1.0, with the sources of 1.1: the SLVT share of both levels, the
floorplan checks (the tile's outline, rows and utilization, every scripted
register at its site, and every SRAM and tile of the top at its place in
1.0), the spare checks with their failing run, the four-state check, the
scan shift through every chain of both levels with the spare flops in them,
flat timing with eight spare tiles in both modes at both corners, and the
equivalence of the top's netlist with its RTL. ``make own-checks-metal``
runs on the changed top its SLVT share, the spare check with the used
spares named, the four-state check with ``ID`` 0x52545503, the scan shift of
every chain against the chains of the base (each as long as in the base),
flat timing and the equivalence with the patched RTL.

Release 1.4
===========

Which bench the compact top runs
--------------------------------

``rtu_top_compact`` has the function of ``rtu_top_metal`` with the APB ready
mend. It runs the twelve runs of release 1.1 with ``eco/rtu_top_metal_tb.patch``
and ``eco/rtu_top_compact_tb.patch`` on the sources under
``build/rtu_top_compact/src`` (``make compact-sources``: the patches of 1.1,
both metal patches and the mend's two), with its coverage and mutant draw, at
941.176 ps. Gate simulation runs the compact top's own routed netlist, and
``equiv`` compares that netlist with the synthesis of those sources
(``make compact-synth``).

APB reset wait sweep
--------------------

Run ``reset_apb`` ends with a sweep of the rule of section APB reset of the
specification. An abandoned access (a write of ``ID``, a read of
``TEST_COUNT`` or a write of ``CTRL``) is cut by ``presetn``, which falls 1,
2 and more ``pclk`` cycles into its access phase, up to the offset at which
the access would have ended first (6 in every case), so that its response is
loaded at p-1, p and p+1 in turn. The master leaves the abandoned access in
the step in which ``presetn`` falls and begins the next access with its setup
phase at edge p or at edge p+1: in turn a read of ``ID`` and a write of 1 to
``DEBUG``, with ``DEBUG`` at 0 before. ``presetn`` stays low for three
``pclk`` periods. The step fails when ``pready`` is not 0 at an edge from p+1
to q+1, when the access does not end after q+1 within 12 cycles with its own
response (``ID`` 0x52545503, or ``prdata`` 0 for the write, with ``pslverr``
0), or when ``DEBUG`` does not read 1 afterwards. The testbench drives the
APB pins itself for these steps, because its transfer task gives up at
``presetn``.

The sweep fails on two faulty sources, each built by its own make target
from the mended sources' patches:

==================================  ==============================  ================================
sources                             make target                     run ``reset_apb``
==================================  ==============================  ================================
RTL of release 1.3                  ``compact-bench-unmended``      21 lines at offsets 4 and 5,
                                                                    both setup edges
first mend of release 1.4 (ready    ``compact-bench-first-mend``    16 lines at offset 5, both
register loaded as before)                                          setup edges
==================================  ==============================  ================================

For example, on the first mend::

    ID read set up at p behind an abandoned ID write, presetn 5 cycles into its access phase: pready 1 at edge p+1 in the APB reset, which ends the access, prdata 00000000 pslverr 1
    DEBUG write set up at p behind an abandoned ID write, presetn 5 cycles into its access phase: DEBUG reads 00000000 with pslverr 0 afterwards, expected 00000001

On the mended sources every run passes and each new access ends by edge q+8.
Run ``reset_apb`` simulates 26 us (0.40 s of wall time). Coverage stays at
680 of 680 lines and 182 of 182 branches, and the mutant draw catches 28 of
30 and 15 of 20, with the survivors of release 1.1.

The sweep leaves these gaps:

- No mutant lands on the mend itself. Only the two faulty sources show that
  the test sees its removal.
- ``DEBUG`` bit 0 reads 1 after one write of 1 or after two, so the ports
  show that the write was not lost, not that it took effect only once.
- At this run's ``pclk`` phase each landing edge of the abandoned response is
  reached at one offset only. Behind the ``CTRL`` write the response equals
  the one before it, so the sweep's own count of where responses landed
  shows none at p and p+1 there.
- ``presetn`` changes between ``pclk`` edges and stays low for exactly three
  periods. The abandoned access is never a write of ``DEBUG`` or
  ``COUNT_FREEZE``, and the next access is never a write of ``CTRL`` or
  ``COUNT_FREEZE``.
- The master of the sweep always leaves the abandoned access's access phase
  at edge p. A master that still holds it at edge p is not tried.
- The core is idle during the sweep, which runs after the command stream,
  and the abandoned access's response and effect are not judged, as the
  specification allows.

Own checks of release 1.4
-------------------------

``make own-checks-compact`` runs on the compact top:

- the SLVT share;
- the floorplan check of the two-column arrangement on the routed layout
  (column A mirrored and column B in R0, the rows of both columns at one
  height, every channel more than 0 and at most 12 um, the SRAMs mirrored and
  west of column A, the pin edges of release 1.0, the routing layers, and no
  cell or row within 2 um of a macro or in the centre channel beside a tile),
  and the same check on eight bad copies of that layout, each of which must
  fail with its own line (``make floorplan-check-compact-bad``);
- the spare check with the compact top's settings and spares, with the four
  spares that the ready mend takes allowed their connections;
- the layers that the ready mend changed, read from the base's and the mended
  DEF (``checks/metal_layers.py``), which must show no component changed;
- the four-state check with ``ID`` 0x52545503;
- the scan shift through every chain of the top;
- flat timing with eight spare tiles in both modes at both corners, with the
  worst operand path into each tile;
- the equivalence of the netlist with the mended sources;
- the earliest operand arrival at every pin of every tile, which must be at
  least 5 ps after the tiles' mean clock at the fast corner
  (``make tile-port-arrival CHECK_TOP=rtu_top_compact ARRIVAL_EARLIEST=5``);
- the compact top's bench on the RTL of release 1.3 and on the first mend of
  release 1.4, whose run ``reset_apb`` must fail on both (``make
  compact-bench-unmended compact-bench-first-mend``).

``make handoff-compact`` compares the hand-off views with those of 1.0 by
ports and pin order only, and ``make handoff-compare-bad`` sees that
comparison fail on a copy with two adjacent west pins swapped.
