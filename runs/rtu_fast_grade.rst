=====================================
Closure of the 1.125 GHz grade
=====================================

The grade lays out both levels again at 888.889 ps with the outlines, pins,
SRAM places and tile places of release 1.0 (clarkia-RTU specification,
section Speed grade 1.125 GHz). The runs below were made stage by stage in
the development build with ``make tile-fast-final tile-fast-views`` and
``make top-fast-final``, then ``signoff run`` on
``signoff/rtu_tile_fast.toml`` and ``signoff/rtu_top_fast.toml``. At
1.0625 GHz the tile had +39.0 ps of setup slack at the slow corner, so the
same layout starts 13.3 ps short at 888.889 ps, with its worst paths in the
multipliers of the three FMA units (``stage1_b`` to ``stage2_low_product``).

tile-fast-1 and top-fast-1: synthesis at the new period
=======================================================

The tile was synthesized from the same RTL against the fast SDC, which gives
the synthesis its period, and laid out in the core of 1.0 by
``flow/tile_fast/floorplan.tcl``. Synthesis gave 0.7% more cell area
than at 941.176 ps (2,809 against 2,789 um2), with 11.5% of the cells SLVT
against 10.9%. Its
estimate came out at -1.0 ps with 5% of each path held back. The placed
tile's shortest clock period by the flow's own report fell from 893.2 ps to
858.6 ps, and the placed cells fill 58.2% of the core.

Sign-off of the routed tile read +35.8 ps of setup at the slow corner and
+9.0 ps of hold at the fast corner, with 10.8% of the cells SLVT. The worst
paths are still the multipliers' partial-product trees::

    Startpoint: u_fma_1.stage1_b[14]$_DFFE_PP_
    Endpoint: u_fma_1.stage2_high_product[30]$_DFF_P_
      0.0358   slack (MET)

The fast top on these views read +71.3 ps of setup and +7.4 ps of hold, and
every check passed but the bench's run ``apb`` and the checks that need it,
the levels check (the tile had been rebuilt after its own run) and the record
check (no row yet). No SLVT pass, sizing pass or move of the datapath slices
was needed, so none was made.

Run ``apb`` fails at 888 ps on a race of the locked bench: it starts the
``CTRL`` write that ends ``enable_check`` on a falling edge of ``clk`` 100
cycles after an APB transfer, not on a falling edge of ``pclk``. At
941.176 ps that start lies in the low phase of ``pclk``; at 888 ps it lies in
the high phase, so the access phase follows half a setup phase and the
bench's own APB monitor stops the run::

    BENCH FAIL cycle 5666 (5031724): APB access phase without a setup phase

The patch of the grade may change only the reset length, so the miss stays
in ``tb/pending`` with the coverage and mutant checks, which need every run
to pass. ``make fast-proposal`` runs the bench with the one-line change of
``eco/proposed/rtu_fast_apb_tb.patch`` (the write waits for a falling
``pclk`` edge) under a configuration of its own. On top-fast-4 it passed the
bench (16 of 16 items), coverage, gate-level simulation (24 of 24) and the
mutant draw, whose survivors are the seven of 1.1 in clean-5 (run
fast-proposal-2). Its first run, under the name ``rtu_top_fast``, passed the
same items and failed only where the pending rows had nothing left under
them.

That change was later locked as ``eco/rtu_fast_apb_tb.patch``, and the
pending rows, the proposed patch and its target were removed (section
top-fast-5 below).

Tile port budgets from the fast top's wiring
============================================

``make tile-port-arrival CHECK_TOP=rtu_top_fast`` on top-fast-1 with the
tiles of tile-fast-1 timed the top flat at the slow corner. The latest
operand bit reaches a tile's first cell 593 ps after the mean clock arrival
at the tiles' registers, far above the 450 ps budget that the tile had been
timed with. The same measure on the layouts of release 1.0 gives 595 ps, so
the 1.0 budget understated the operand bus as well; flat timing covered it
there with +162.9 ps through the tiles' operand pins. ``rst_sync`` arrives
354 ps after the mean, and the result pins leave 297 ps of setup slack
beyond the tiles.

======================  =============  =================  ================
run                     op_* budget    rst_sync budget    tile setup (SS)
======================  =============  =================  ================
tile-fast-1             450 ps         450 ps             +35.8 ps
tile-fast-2             620 ps         620 ps             +18.4 ps (slack
                                                          check only)
tile-fast-3             620 ps         380 ps             not signed off
tile-fast-4             620 ps         450 ps             +33.8 ps
======================  =============  =================  ================

With 620 ps on ``rst_sync`` too (tile-fast-2) the worst path became the
reset's fan-out into the schedule's history register, 18.4 ps, so
``rst_sync`` got a budget of its own. In tile-fast-3, 380 ps failed the
tile's sdc check, because the tile's general port entry (the top's buffer
driving every pin, 450 ps) sets the least budget of every input::

    fail input_delay/func: rst_sync: [0.005, 0.38] ns against the mean clock
    arrival at SS (min at most 0.005, max at least 0.45)

``rst_sync`` keeps 450 ps in tile-fast-4, 96 ps above the measured arrival.
The top of tile-fast-3 (top-fast-3) lost hold at the fast corner (-6.3 ps
before its ECO stage, +4.6 ps after) and was dropped with its tile; the
cause was not examined.

tile-fast-4 and top-fast-4
==========================

Sign-off of tile-fast-4 passed every check but the record: +33.8 ps of setup
at the slow corner (``u_fma_0.stage1_b[2]`` to ``stage2_low_product[35]``),
+9.9 ps of hold at the fast corner, 3,533 um2 of cells, 7.39 mW. Global
routing ended with 4 gcell edges one track into the layers' reserve, all
with free tracks, at x = 25.7 um beside the operand buffer's east columns;
1.0's tile ended with none. Detailed routing left no violation. The edges
move with each placement (6 at x = 44 um in tile-fast-2 and tile-fast-3), and
no change was tried on them.

=======================================  =============  =============
figure                                   tile-fast-4    top-fast-4
=======================================  =============  =============
setup at SS                              +33.8 ps       +72.2 ps
hold at FF                               +9.9 ps        +8.1 ps
SLVT share                               10.5%          0.9%
placed cells                             22,463         24,442
cell area (sign-off)                     3,533 um2      3,147 um2
=======================================  =============  =============

``make own-checks-fast`` on tile-fast-4 and top-fast-4 passed: SLVT 10.5%
and 0.9%, both floorplan checks (58.3% of the tile's core placed, every
SRAM and tile at its 1.0 place), the four-state check (795 outputs), scan
shift through the tile's 2 chains and the top's 20 (chains 16 to 18 of 955
flops each), the equivalence of the top's netlist with the patched RTL, and
flat timing with the eight fast tiles::

    PASS flat rtu_top_fast func slow at 888.889 ps: setup WNS 33.8 ps ... hold WNS 20.6 ps
    PASS flat rtu_top_fast func fast at 888.889 ps: setup WNS 223.6 ps ... hold WNS 8.1 ps
    PASS flat rtu_top_fast shift slow at 10000.000 ps: setup WNS 347.1 ps ... hold WNS 20.6 ps
    PASS flat rtu_top_fast shift fast at 10000.000 ps: setup WNS 568.2 ps ... hold WNS 8.1 ps

``make tile-port-arrival CHECK_TOP=rtu_top_fast`` on the same layouts gives
the latest operand bit 586.3 ps after the tiles' mean clock, ``rst_sync``
371.8 ps and the tiles' output buffers 178.2 ps with 273.3 ps of setup slack
beyond the pins, all within the budgets of tile-fast-4. The fast top's core
clock insertion delay at SS is 426.6 ps (452.9 ps on 1.0).

What was not run: no SLVT or sizing pass and no move of the datapath
slices, since the first synthesis at the new period met the aim of +10 ps
at both levels.

tile-fast-5 and tile-fast-6: the fast tile's global route
=========================================================

The 4 gcell edges of tile-fast-4 one track over the router's adjusted
capacity lay at x = 25.65 to 26.22 um between y = 23.4 and 27.4 um, on the
operand buffer's register column at x = 25.7 um (``buf_tAx``, ``buf_t1``,
``buf_t2``, ``buf_sCz`` and their copies, bits 11 to 14). Over a column of
flops their own M2 leaves M4 and M6 as the only east-west layers. The nets
that the congestion report names over those edges (71) are mostly short:
those of a compare cone (``OR5``, ``AO32``, ``OA331`` and the like) that the
placer had packed into the gaps on both sides of the column, with drivers
and loads 2 to 3 um apart across it, and those of the hold buffers before
the column's inputs. Global routing left 2 edges
over after its first route, 5 after the hold repair (322 buffers) and 4 at
the end; the tile of 1.0 had none at any round.

==========================  ===============  ===============  ===============
figure                      tile-fast-4      tile-fast-5      tile-fast-6
==========================  ===============  ===============  ===============
change                      none             placer aims at   one free site
                                             90% of routing   either side of
                                             capacity         each cell in
                                                              global placement
placer's estimate, top 1%   1.03 of target   1.14 of target   1.00 of target
edges over, first route     2                2                0
edges over, end of stage    4                2                0
logic cells in the box      293              284              219
hold buffers (stage)        322              291              333
setup at global route       +23.7 ps         +14.2 ps         +16.9 ps
==========================  ===============  ===============  ===============

The box is 22 to 30 um by 21 to 29.5 um around the edges; hold buffers are
counted apart from logic. tile-fast-5
(``-routability_target_rc_metric 0.9`` in ``GLOBAL_PLACEMENT_ARGS``) was
made on commit 35768e2 in a work tree of its own, reached global route only
and was not committed: the placer's estimate of the top 1% rose to 1.14 of
the target, and 284 logic cells stayed in the box. tile-fast-6 (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT =
1`` in ``flow/tile_fast/settings.mk``, commit f898b54) left no edge over
capacity after any round, and detailed routing no violation.

Sign-off of tile-fast-6 (``signoff run --record``): SIGNOFF PASS, +42.5 ps
of setup at the slow corner (``u_fma_2.stage1_b[15]`` to
``stage2_high_product[35]``), +8.7 ps of hold at the fast corner
(``u_operand_buffer.buf_xW_reg[40]`` to ``buf_xV_reg[41]``), 3,520 um2 of
cells, 7.40 mW, 169,540 um of wire. The floorplan check reads 58.3% of the
core placed and 4,388 of 4,435 flops at their scripted sites; 11.4% of the
cells are SLVT (10.5% in tile-fast-4).

top-fast-5: the fast top on tile-fast-6, with the locked APB patch
==================================================================

The APB start of run ``apb`` is fixed by the locked
``eco/rtu_fast_apb_tb.patch``, which both fast benches apply after the reset
patch, and the pending rows, the proposed patch and ``make fast-proposal``
are gone (commit ecd6fde). The fast top was rebuilt on the views of
tile-fast-6 at commit f898b54. Its sign-off (``signoff run --record``) gave
SIGNOFF PASS with 30 checks passed, the bench (16 of 16 items), coverage,
gate-level simulation (24 of 24) and the mutant draw included: 28 of 30 and
15 of 20 caught, survivors those of 1.1.

=======================================  =============  =============
figure                                   tile-fast-6    top-fast-5
=======================================  =============  =============
setup at SS                              +42.5 ps       +78.4 ps
hold at FF                               +8.7 ps        +6.2 ps
SLVT share                               11.4%          1.9%
placed cells                             22,592         24,706
cell area (sign-off)                     3,520 um2      3,013 um2
static IR drop                           0.35%          1.55%
power (sign-off's workload)              7.40 mW        124.29 mW
core clock insertion delay at SS         \-             445.3 ps
=======================================  =============  =============

``make own-checks-fast`` on both passed. Flat timing with the eight tiles::

    PASS flat rtu_top_fast func slow at 888.889 ps: setup WNS 42.5 ps ... hold WNS 20.8 ps
    PASS flat rtu_top_fast func fast at 888.889 ps: setup WNS 226.9 ps ... hold WNS 4.4 ps
    PASS flat rtu_top_fast shift slow at 10000.000 ps: setup WNS 364.5 ps ... hold WNS 18.5 ps
    PASS flat rtu_top_fast shift fast at 10000.000 ps: setup WNS 573.8 ps ... hold WNS 3.9 ps

The thinnest flat hold figures are +3.9 ps in ``shift`` at the fast corner,
on the top's input port register ``u_feeder.ray_sz_port_reg[11]`` (an input
port's path, whose reference in the flat run differs from the top's own
sign-off, as in release 1.1), and +4.4 ps in ``func`` on a scan input inside
a tile (``u_tile_7/in_sy_reg[7]/SI``), 4.3 ps below the tile's own +8.7 ps;
the sign-off command's notes on closing give 4 to 6 ps for hold inside a
block timed flat. tile-fast-4 and top-fast-4 read +8.1 ps there.
``make tile-port-arrival CHECK_TOP=rtu_top_fast`` gives the latest operand
bit 615.7 ps after the tiles' mean clock (586.3 ps on top-fast-4), within
the 620 ps budget by 4.3 ps, ``rst_sync`` 317.4 ps, and the result pins
275.0 ps of setup slack beyond the tiles. The top's core clock reaches its
port registers 18.7 ps later than in top-fast-4 at the slow corner (445.3
against 426.6 ps), still under 1.0's 452.9 ps; that rise and the later
operands have the same direction, and their cause was not examined.
