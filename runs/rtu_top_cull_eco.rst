=============================
Top: the ECO of release 1.1
=============================

Release 1.1 adds ``DEBUG.cull_disable`` to the routed top of release 1.0 as
a functional ECO (clarkia-RTU specification, section ECO of release 1.1).
Run cull-1 was made stage by stage in the development build at commit
72d9da8 (``make cull-final cull-repair-check``), on the routed top of
top-final-6 after its ECO stage, with the tiles of tile-final-5.

Changed registers
=================

The patched top synthesized to 8,725 cells and 2,927 registers (8,732 and
2,926 for release 1.0). Synthesis restructured the cones of 1,061 endpoints
of 1.0. Random values told three of them apart. Of the other 1,058, the
solver found ``response_error`` changed, whose change shows only for a read of
0x00C that 65,536 random patterns had not drawn, and proved 1,057 equal to
their 1.0 cones. The new register adds two endpoints. From the patch
report::

    endpoints 11399, restructured and proved equal 1057
    changed endpoints 6
      u_apb_bridge.response_data[0]$_DFFE_PP_/D
      u_apb_bridge.response_data[1]$_DFFE_PP_/D
      u_apb_bridge.response_error$_DFFE_PP_/D
      u_feeder.op_cull$_DFFE_PP_/D
      u_regs.debug_cull_disable$_DFFE_PP_/CLK (new register)
      u_regs.debug_cull_disable$_DFFE_PP_/D (new register)
    gates copied 40

Of the nets feeding the new cones, 21 come from registers, 17 from gates
whose whole cone is unchanged and one from the ``clk`` port, which the new
register takes from a leaf of the tree instead.

Layout
======

The 40 gates and the register were legalized with every start cell locked.
The register is clocked by ``clknet_leaf_151_clk`` and sits in the scan link
from ``u_feeder.tri_v0_z_port_reg[27]`` to ``u_feeder.tri_v0_y_port_reg[0]``.
No changed pin needed a hold buffer. From the ECO's record::

    mode   corner   setup before    setup after    hold before     hold after
    func   slow         103.5 ps       107.3 ps        19.0 ps        19.0 ps
    func   fast         277.4 ps       262.9 ps         8.3 ps         8.0 ps
    u_apb_bridge.response_error$_DFFE_PP_/D      setup  575.0 ps  hold  30.5 ps
    u_regs.debug_cull_disable$_DFFE_PP_/SI       setup  810.9 ps  hold  20.2 ps
    cells added              41
    cells removed            13
    start cells resized      0
    start cells moved        0
    router violations        0

The whole-design repair check found nothing to do (worst hold 8.4 ps at the
fast corner by its own extraction). It failed as it should on a bad input,
the same database with every SDFHx1 and every BUFx2 hold buffer swapped to
its SLVT twin: hold fell to +3.2 ps, and repair inserted 435 hold buffers and
moved one cell (``REPAIR CHECK FAIL: 0 limit violations, 436 changes``).

A second build of the whole ECO from the same inputs in another folder gave
the same record.

Sign-off
========

``signoff run signoff/rtu_top_cull.toml --only`` with every layout, logic
and timing group passed 20 checks. Power, IR drop and the bench goals
failed because the bench of 1.1 did not yet exist, and were run again in the
full sign-off of the clean run::

    PASS  frozen       7 of 7 items passed, 69 s
            note: placement: frozen.except allows 13 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  rtl          6 of 6 items passed, 93 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  drc          3 of 3 items passed, 1764 s
    figures: cells_added=41 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=136

Of the 136 rerouted nets, 41 are new, 70 gained or lost pins, 13 were
removed with their gates, and 12 are neighbours that the router moved.

==========================  ============  ============
figure                      1.0           1.1 (cull-1)
==========================  ============  ============
setup at SS                 +110.2 ps     +111.7 ps
hold at FF                  +7.5 ps       +7.6 ps
hold at SS                  +17.7 ps      +17.7 ps
clk insertion at SS         452.9 ps      452.9 ps
clock skew                  15.8 ps       15.8 ps
placed cells                23,887        23,915
registers                   2,926         2,927
wire length                 705,217 um    706,610 um
==========================  ============  ============

The full sign-off of cull-1 with ``--record`` (commit 383ebe2 records its
figures) then passed 28 checks and failed two. The gate simulation of run
debug failed from two of its four start states on both netlists: slot 0's
records read the SRAM's unwritten contents. The testbench had presented its
first launch while ``clk`` was high, right after the register checks, and
withdrew it at the falling edge before the core took it. Whether the core was
ready then depended on the start state. The testbench now starts its command
stream on the core clock (commit 6581f8f), and all 96 gate simulations pass
with it. The levels check failed only because the development build's tile
GDS had been rewritten with one definition of each cell after the tile's own
sign-off; the clean run signs off the tile first. Coverage reached every line
and branch, and the draws caught 93.3% of all mutants and 80% of the control
ones. In the sign-off of clean-5 the control draw caught 75% (15 of 20),
its fifth survivor the ``neg_product`` load of unit 0 stuck at 0 that the
1.0 list gives (clarkia-RTU verification notes, Release 1.1). The testbench
fix of 6581f8f accounts for the difference, as the last section shows.

The own checks of the 1.1 top passed on cull-1: flat timing with the eight
tiles (hold +5.8 ps in func and +4.0 ps in shift, both worst), the scan shift
through all 20 chains (chain 16 one flop longer), the four-state check and
the equivalence proof of the ECO's netlist against the patched RTL.

Control draws of cull-1 and clean-5
===================================

Between the full sign-off of cull-1 and clean-5 the RTL, its patch, the
case files and the seed stayed the same, and the testbench patch changed
once, at commit 6581f8f, which waits for the core clock before the command
stream of runs debug and apb. Sign-off's mutant check runs each run from
all ones where the design without a mutant passes from there, and from
zeros otherwise. In clean-5 all 12 runs took the start of all ones
(``+verilator+rand+reset+1`` in the command that repeats each of them).

Run cull-mutants-replay was made by hand on the output of clean-5's mutant
check, whose RTL holds every drawn mutant behind ``+signoff_mutant``. The
bench was built twice with sign-off's own Verilator command, once with the
testbench patch of 6a7d666 and once with that of 6581f8f, each applied to
copies of ``rtl/`` and ``tb/`` at 215d073. Each build ran the 12 runs
without a mutant from zeros and from all ones, took the start that sign-off
takes, and ran every mutant of clean-5's list through the runs under
sign-off's processor time limit. With the older testbench, run debug failed
from all ones without a mutant, on slot 0, whose records read as NaN:

.. code-block:: text

   BENCH FAIL cycle 3931 (3703002): test at command 373 (slot 0 tri 43) accepted at edge 3878: record differs (expected/seen): t be9619cc/7fc00000 ...

The check therefore ran debug from zeros, and there the issue of unit 0 in
``u_tile_3`` stuck at 0 (mutant 92 of clean-5) fails it:

.. code-block:: text

   BENCH FAIL cycle 3875 (3650250): test at command 324 (slot 36 tri 180) accepted at edge 3822: record differs ...

======================  ==============  =========  ============  =========
testbench patch         start of run    full draw  control draw  mutant 92
                        debug
======================  ==============  =========  ============  =========
6a7d666 (cull-1)        zeros           28 of 30   16 of 20      caught
6581f8f (clean-5)       all ones        28 of 30   15 of 20      survived
======================  ==============  =========  ============  =========

Every other verdict was the same in both builds, and the build with the
testbench of 6581f8f repeated each verdict of clean-5. The draw of cull-1
itself could not be compared mutant by mutant, because its output folder
no longer exists. The replay took the two mutants proved equivalent from
clean-5's list and did not repeat the proofs. Its scripts were not
committed. Note that the mutant check prints no note when it falls back to
a start of zeros, so the race of the older testbench raised the control
score without a warning.
