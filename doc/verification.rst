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

Own checks of release 1.1
-------------------------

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
