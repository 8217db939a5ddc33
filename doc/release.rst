=========================
clarkia-RTU release notes
=========================

Release 1.4, the compact top
============================

Release 1.4 of clarkia-RTU is commit ea8dfb8. It is a derivative top,
``rtu_top_compact``, with the function of release 1.3's metal-only change
(``COUNT_FREEZE`` at 0x020, ``ID`` 0x52545503), the APB ready mend and the
ports of release 1.0, in two columns of four tiles: 93,630 um2 against
117,566 um2 for the top of 1.0, 20.4% smaller (clarkia-RTU specification,
section Release 1.4). Releases 1.0 to 1.3 stay built and signed off beside it
by the same ``make signoff``.

With the mend, the APB bridge presents a response only to an access whose
access phase the master holds when the response is loaded, and ``pready`` is
0 from just after the second ``pclk`` edge that samples ``presetn`` low until
the APB side leaves its reset. An access that the master begins at or after
the first edge that samples ``presetn`` low therefore waits and is performed
after the reset with its own response (specification, section APB reset).
Releases 1.0 to 1.3, and commits b21c774 and 364c1f2, which were named
release 1.4 before, keep a fault there: a response loaded at the first or the
second of those edges (364c1f2: at the first) completes at the next edge an
access that the master begins at the first edge or after, and that access is
never performed. ``ID`` still reads 0x52545503.

Contents
--------

=========  ================================  =========================================
level      sign-off configuration            sources and start
=========  ================================  =========================================
top        ``signoff/rtu_top_compact.toml``  the sources of 1.3 (the patches of 1.1 and
                                             both metal patches), synthesized afresh and
                                             laid out on the spare tile of 1.3, with 22
                                             spare clusters (376 cells); the mend's
                                             patches ``eco/rtu_top_compact_rtl.patch``
                                             and ``eco/rtu_top_compact_tb.patch``, made
                                             in metal on the routed layout
=========  ================================  =========================================

Column A (``u_tile_0`` to ``u_tile_3``) is mirrored and column B
(``u_tile_4`` to ``u_tile_7``) is not, so that the operand, clock, reset and
scan pins of all eight tiles face the 12 um channel between the columns; the
SRAM column stands centred on the west edge. The spare tile's layout and
views are those of 1.3; the compact top reads a copy of its abstract that
allows the mirror. The ports, their edges and their order along each edge
are 1.0's, the outline and the place of each pin are new. Latency (55
cycles) and throughput (1,249 cycles for 1,000 tests) are those of 1.0.

The mend takes four spare gates of the bridge's cluster: a NAND2 of ``psel``
and ``penable``, an inverter and a NOR2 that qualify the ready register's
next state with them, and a NOR2 of the inverted outputs of the ready
register and of the APB reset synchronizer that drives the ``pready`` port
buffer. No cell is added, removed, moved or resized; 12 nets are rerouted,
and the inverter that drove the buffer is left without a load (runs record,
compact-mend-3).

Sign-off
--------

The clean run clean-11, one ``make signoff`` from a fresh clone at commit
ea8dfb8 with an empty home folder and an empty ``build/``, built and signed
off all nine configurations and ran every own check on the six tops. It
exited 0 after 138 min 39 s:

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
   PASS flat rtu_top_compact func slow at 941.176 ps: setup WNS 33.5 ps ..., hold WNS 24.2 ps ...
   PASS flat rtu_top_compact func fast at 941.176 ps: setup WNS 259.7 ps ..., hold WNS 3.0 ps ...
   PASS flat rtu_top_compact shift fast at 10000.000 ps: setup WNS 683.5 ps ..., hold WNS 3.3 ps ...
   rtu_top: EQUIVALENT (exit 0) in 2.3 s, build/rtu_top_compact/final.v
   METAL LAYERS PASS: only nets differ
   compact-bench-unmended: run reset_apb failed on the RTL of release 1.3, as it must
   compact-bench-first-mend: run reset_apb failed on the first mend of release 1.4, as it must

The lock check passed inside every sign-off, and the record check in all
nine. The final DEFs of the eight configurations of releases 1.0 to 1.3 and
the compact top's base before the mend (that of compact-22) are byte for
byte those of clean-10, and the compact top's final DEF is that of the
development build (compact-mend-3).

In the same clone, ``signoff run --release`` on
``signoff/rtu_top_compact.toml``, with eight threads and an output folder of
its own, gave SIGNOFF PASS with the release bars (31 passed, 19 min 33 s).
``make handoff`` in the same clone, after it, built and read back the views
of all nine levels (exit 0, no failed line, 49 min 55 s). The LEF, pins and
ports of every later level of 1.0's outline equal 1.0's, and the compact
top's netlist ports, Liberty pins and bus types and its abstract's pin
names, directions, uses, edges and order along each edge equal 1.0's; its
hand-off SPEF is +5.0% over sign-off's.

Figures
-------

=============================================  ====================  ====================
figure (sign-off, slow corner unless named)    ``rtu_top_compact``   ``rtu_top_spare``
                                                                     (1.3)
=============================================  ====================  ====================
die                                            306.342 x 305.640     196.938 x 596.970
                                               um, 93,630 um2        um, 117,566 um2
cells, taps and macros over the core           71.9%                 50.4% (1.0: 50.2%)
setup slack at 941.176 ps                      +89.0 ps              +105.0 ps
hold slack at FF                               +9.9 ps               +6.8 ps
shift mode, setup (SS) / hold (FF)             +485.0 / +9.9 ps      +380.7 / +6.8 ps
flat timing in func, setup / hold FF (ps)      +33.5 / +3.0          +33.6 / +6.8
flat timing in shift, hold FF / SS (ps)        +3.3 / +24.8          +6.8 / +25.8
earliest operand bit at a tile pin, FF         30.0 ps               5.0 ps
core clock insertion delay                     383.5 ps              403.7 ps
static IR drop                                 1.31%                 1.31%
power (sign-off's workload)                    120.05 mW             118.92 mW
placed cells, spares included                  31,228                24,914
hold buffers                                   8,147                 5,328
global route overflow, every round             0                     0
mutants caught, full / control                 28/30, 15/20          28/30, 15/20
=============================================  ====================  ====================

The die is 20.4% smaller than that of 1.0 and 1.3. The same power flows
through the grid of release 1.0 in 80% of the area, and the static IR drop
stays at 1.31%. The earliest operand bit reaches a tile 30.0 ps after the
tiles' mean clock at FF, against the tile's 5 ps minimum budget, and the
latest 578.1 ps at SS (591.1 ps in 1.3). The compact top has 22 spare
clusters (376 cells), with the APB spare flops on chain 19 beside the bridge;
the mend uses four gates of the bridge's cluster.

Known limitations
-----------------

- The hold repairs add 8,147 buffers against 5,328 in 1.3 and 4,281 in 1.0:
  1,543 more on scan links (1,483 from the ECO stage's 17 ps margin, which
  the flat hold of the west input ports needs), 455 on the hit record's
  output ports, 353 in front of flops and 468 on the SRAMs' inputs and the
  logic on their nets, of which 425 at ``u_tri_store_3``, whose clock comes
  7.9 ps later against its launching registers than in 1.3 (``make
  hold-causes``). The rest of the SRAMs' rise is not explained by their final
  skew or wire.
- Flat hold at FF is thin: +3.0 ps in func on a west input port, +3.3 ps in
  shift. The top's own hold at FF is +9.9 ps, on ``penable`` into the ready
  register through two of the mend's spares (+13.8 ps without the mend).
- The core clock tree is 20.2 ps shorter at SS than 1.3's (383.5 against
  403.7 ps), so a chip's tree built for an earlier top must be balanced
  again; the outline and every pin's place differ from 1.0's, while the
  ports, their edges and their order along each edge do not (integration
  notes, Release 1.4).
- ``ID`` is 0x52545503 in every version of 1.4, so software cannot tell this
  top from commits b21c774 and 364c1f2 by its registers.
- ``pready`` is 0 from just after the second ``pclk`` edge that samples
  ``presetn`` low. Before that edge it can still be 1 for the access that the
  master holds when the response is loaded, which then completes with its
  own response. A mask from the first edge would need the synchronizer's
  first flop, which the sign-off's crossings check allows to feed only the
  second (runs record, compact-mend-2).
- No mutant of the draw lands on the mend; the bench's run ``reset_apb``
  fails on the RTL of 1.3 and on the first mend of 1.4, which shows that it
  sees the mend's removal. The bench shows that a ``DEBUG`` write held by the
  APB reset is not lost, not that it takes effect only once, and its master
  always leaves the abandoned access at the first edge that samples
  ``presetn`` low (verification notes, Release 1.4).
- The spare tile's one gcell edge one track over the router's adjusted
  capacity (release 1.3) is in each of the eight tiles, unchanged.
- The SRAM figures rest on typical-only views, as in 1.0.

Release 1.3, spare cells and a metal-only ECO
=============================================

Release 1.3 of clarkia-RTU is commit 7748cec. It is a new base revision of
the 1.0625 GHz grade with spare cells in both levels, and a first change of
function made on it in metal and via layers only: the register
``COUNT_FREEZE`` at 0x020 and ``ID`` 0x52545503 (clarkia-RTU specification,
section Release 1.3). Releases 1.0, 1.1 and 1.2 stay built and signed off
beside it by the same ``make signoff``.

Contents
--------

=========  ===============================  =========================================
level      sign-off configuration           sources and start
=========  ===============================  =========================================
tile       ``signoff/rtu_tile_spare.toml``  ``rtl/`` as in release 1.0, with 7 spare
                                            clusters (119 cells)
top, base  ``signoff/rtu_top_spare.toml``   the sources of 1.1, with 23 spare
                                            clusters (393 cells), on the spare tile
top, ECO   ``signoff/rtu_top_metal.toml``   the base changed in metal and vias by
                                            ``eco/rtu_top_metal_rtl.patch``; bench
                                            patch ``eco/rtu_top_metal_tb.patch``
=========  ===============================  =========================================

Both tops have the outline, pins, pin order, ports and SRAM and tile places
of release 1.0, and their views pass the comparison with 1.0's. The
metal-only change keeps every cell of the base at its place with its
master, fill included, and its clock tree; it uses 40 spare gates and the
spare flop ``spare_c17_flop0``, which is ``u_regs.count_freeze``. Latency
(55 cycles) and throughput (1,249 cycles for 1,000 tests) are those of 1.0.
``COUNT_FREEZE`` exists only in ``rtu_top_metal``.

Sign-off
--------

The clean run clean-8, one ``make signoff`` from a fresh clone at commit
7748cec with an empty home folder and an empty ``build/``, built and signed
off all eight configurations and ran every own check on the five tops:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen  6 of 6 items passed          (rtu_top_metal: base_layers, ports, pins, pin_order, outline, clock_tree)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76
   PASS flat rtu_top_metal func fast at 941.176 ps: setup WNS 256.4 ps ... hold WNS 6.9 ps ...
   SPARE CHECK PASS                           (both spare levels, and the metal change with its 41 spares named)
   METAL LAYERS PASS: only nets differ

The final DEFs of ``rtu_tile``, ``rtu_top``, ``rtu_top_cull``,
``rtu_tile_fast`` and ``rtu_top_fast`` are byte for byte those of clean-7,
and those of the three new configurations are those of the development runs
tile-spare-1, top-spare-2 and metal-5. In the same clone ``signoff run
--release`` gave SIGNOFF PASS on ``rtu_tile_spare``, ``rtu_top_spare`` and
``rtu_top_metal``, each started as soon as that configuration's sign-off had
passed and each with its own output folder (the tile's a second time after
the clean run, because a stopped restart had emptied its folder). The
hand-off views of every
level were built and read back in the same clone with no failed line (the
targets of ``make handoff``, those of the fast levels after the clean run
ended), and the LEF, pins and ports of every later level equal 1.0's.

Figures
-------

=============================================  ==============  ==============  ==============
figure (sign-off, slow corner unless named)    rtu_tile_spare  rtu_top_spare   rtu_top_metal
=============================================  ==============  ==============  ==============
setup slack at 941.176 ps                      +33.5 ps        +105.0 ps       +52.4 ps
hold slack at FF                               +9.2 ps         +6.8 ps         +6.9 ps
flat timing, setup / hold FF (ps)              \-              +33.6 / +6.8    +33.6 / +6.9
core clock insertion delay                     \-              403.7 ps        403.7 ps
static IR drop                                 0.33%           1.31%           1.31%
power (sign-off's workload)                    6.96 mW         118.92 mW       118.80 mW
placed cells, spares included                  22,472          24,914          24,914
spare cells                                    119             393             393, 41 used
SLVT share                                     8.3%            0.5%            0.5%
mutants caught, full / control                 30/30, 19/20    28/30, 15/20    28/30, 15/20
cells added, removed, moved, resized           \-              \-              0, 0, 0, 0
nets rerouted                                  \-              \-              76
=============================================  ==============  ==============  ==============

The change rerouted nets on M1 to M7 and their vias; M8 and M9 are
untouched. Its own timing: worst setup at its pins +52.4 ps, hold +29.5 ps
at SS and +9.3 ps at FF, no new slew, load or fanout miss.

Known limitations
-----------------

- The spare tile's global route ends with one gcell edge one track over the
  router's adjusted capacity (free tracks left; detailed routing clean).
  Three changes of global placement did not remove it (runs record,
  Release 1.3).
- At the ports, a change in which all four counters took ``freeze`` one
  core edge late would pass the bench, because it looks like a write
  performed one edge later; the equivalence of the layout with the patched
  RTL covers the layout itself. The mutant draw placed no mutant in the
  ``COUNT_FREEZE`` logic; hand-made faults stand in (verification notes,
  Release 1.3).
- The equivalence check does not print its pairing of registers; that
  ``spare_c17_flop0`` stands for ``u_regs.count_freeze`` rests on the patch
  and on the proof of every register's next state.
- The spare top's hold repair added 5,328 buffers against 4,281 on 1.0,
  and its core clock tree is 49.2 ps shorter; a chip's tree built for 1.0
  must be balanced again. The earliest operand bit reaches a tile 5.0 ps
  after its clock at the fast corner, at the tile's 5 ps minimum budget;
  flat timing meets those paths.
- The scan chains are longer by the spare flops (tile 2 x 2,221, top chains
  16 to 18 of 962 to 963 flops and chain 19 of 54), so test patterns of 1.0
  need the new lengths.
- The SRAM figures rest on typical-only views, as in 1.0.
- This release keeps the fault of ``pready`` at the APB reset of release 1.0
  (a response loaded at edge p or p+1 completes at the next edge an access
  that the master begins at p or after, which is never performed); release
  1.4 mends it.

Release 1.2, the 1.125 GHz grade
================================

Release 1.2 of clarkia-RTU is commit cd96ca1. It is the 1.125 GHz speed
grade of both levels, with the function, outline, pins, pin order and SRAM
and tile places of release 1.0 and the register map of 1.1 (clarkia-RTU
specification, section Speed grade 1.125 GHz). Both fast levels are signed
off, and releases 1.0 and 1.1 stay built and signed off beside the grade by
the same ``make signoff``.

Contents
--------

=====  ==============================  ====================================
level  sign-off configuration          sources
=====  ==============================  ====================================
tile   ``signoff/rtu_tile_fast.toml``  ``rtl/`` as in release 1.0
top    ``signoff/rtu_top_fast.toml``   ``rtl/`` with the patch of 1.1,
                                       synthesized afresh (``ID``
                                       0x52545502, ``DEBUG``)
=====  ==============================  ====================================

Latency (55 cycles, 48.9 ns) and throughput (1,249 cycles for 1,000 tests)
are those of 1.0 in cycles. ``rst_n`` must stay low for 38 cycles. The
testbench of the fast levels is that of their base with two locked patches
(``eco/rtu_fast_reset_tb.patch``, the 38-cycle reset, and
``eco/rtu_fast_apb_tb.patch``, the CTRL write of run ``apb`` on a falling
``pclk`` edge). The settings of the grade are in ``flow/tile_fast`` and
``flow/top_fast`` and its constraints in the ``*_fast*.sdc`` files, which
set the period and read the bodies shared with 1.0.

Sign-off
--------

The clean run clean-7, one ``make signoff`` from a fresh clone at commit
cd96ca1 with an empty home folder and an empty ``build/``, exited 0 after
144 min 37 s. It built and signed off all five configurations and ran every
own check on the three tops:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rtu_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat rtu_top_fast func slow at 888.889 ps: setup WNS 42.5 ps ... hold WNS 20.8 ps ...
   PASS flat rtu_top_fast func fast at 888.889 ps: setup WNS 226.9 ps ... hold WNS 4.4 ps ...
   PASS flat rtu_top_fast shift slow at 10000.000 ps: setup WNS 364.5 ps ... hold WNS 18.5 ps ...
   PASS flat rtu_top_fast shift fast at 10000.000 ps: setup WNS 573.8 ps ... hold WNS 3.9 ps ...

The final DEFs of ``rtu_tile``, ``rtu_top`` and ``rtu_top_cull`` are byte
for byte those of clean-5, and their figures and the ECO's counts (41 cells
added, 13 removed, 0 moved, 0 resized, 136 nets rerouted) are unchanged. The
fast levels equal tile-fast-6 and top-fast-5 of the development build. On
the fast top the own checks passed: flat timing above, scan shift through
the tile's 2 chains and the top's 20, the four-state check (795 outputs),
the SLVT shares, both floorplan checks with every SRAM and tile at its 1.0
place, the datapath sites, the equivalence of the netlist with the patched
RTL, and the APB start probe of all four benches with its failing run.

In the same clone, ``signoff run --release`` gave SIGNOFF PASS on
``signoff/rtu_tile_fast.toml`` and on ``signoff/rtu_top_fast.toml``.
``make handoff`` in the same clone built and read back the views of all five
levels (exit 0, no failed line, 29 min 50 s), and the LEF, pins and ports of the 1.1 top and of
both fast levels equal those of 1.0.

Figures
-------

=============================================  ==============  ==============
figure (sign-off, slow corner unless named)    rtu_tile_fast   rtu_top_fast
=============================================  ==============  ==============
setup slack at 888.889 ps                      +42.5 ps        +78.4 ps
hold slack at FF                               +8.7 ps         +6.2 ps
flat timing with eight tiles, setup / hold FF  \-              +42.5 / +4.4 ps
core clock insertion delay                     \-              445.3 ps
static IR drop                                 0.35%           1.55%
power (sign-off's workload)                    7.40 mW         124.29 mW
placed cells                                   22,592          24,706
SLVT share                                     11.4%           1.9%
mutants caught, full / control                 30/30, 19/20    28/30, 15/20
global route overflow                          0               0
die                                            97.362 x        196.94 x
                                               62.64 um        596.97 um
=============================================  ==============  ==============

Known limitations
-----------------

- Flat hold at the fast corner is thin: +3.9 ps in ``shift`` on the top's
  input port ``ray_sz[11]`` and +4.4 ps in ``func`` on a scan input inside
  a tile, against +8.7 ps in the tile's own sign-off.
- The latest operand bit reaches a tile 615.7 ps after the tiles' mean
  clock, 4.3 ps inside the tile's 620 ps budget; flat timing covers those
  paths. The tile's operand budget of release 1.0 (450 ps) understates the
  top's operand bus (595 ps); flat timing covers them in 1.0 with
  +162.9 ps.
- The fast top's clock insertion delay at the slow corner is 445.3 ps,
  7.6 ps under 1.0's; it rose by 18.7 ps when the fast tile got its
  placement padding, and the cause was not examined. At the fast corner it
  is 3.0 ps longer than 1.0's.
- The testbench does not judge the length of the core reset, so it would
  pass a 36-cycle reset at 888 ps; ``make fast-bench`` reads the length
  back from its logs. The benches of 1.0 and 1.1 start the CTRL write of
  run ``apb`` in ``pclk``'s low phase only through their count of ``clk``
  edges.
- The SRAM figures rest on typical-only views, as in 1.0.
- This release keeps the fault of ``pready`` at the APB reset of release 1.0
  (a response loaded at edge p or p+1 completes at the next edge an access
  that the master begins at p or after, which is never performed); release
  1.4 mends it.

Release 1.1
===========

Release 1.1 of clarkia-RTU is commit 215d073. It adds the register
``DEBUG`` with its bit ``cull_disable``, which lets the driver switch
culling off for every ray without relaunching rays, and is otherwise
release 1.0. The change was made as chip teams make a late functional
change: an ECO on the routed top of 1.0, with its own sign-off. No port,
pin, SRAM or tile changes. Release 1.0 stays buildable and signed off beside
it, since the same ``make signoff`` builds and signs off both.

Changes from release 1.0
------------------------

=================  ===========================  ===============================
item               1.0                          1.1
=================  ===========================  ===============================
``ID`` (0x000)     0x52545501                   0x52545502
``DEBUG`` (0x00C)  not mapped, access ends      RW, reset 0, bit 0
                   with ``pslverr`` = 1         ``cull_disable``
scan chain 16      954 flops, true at output    955 flops, inverted at output
=================  ===========================  ===============================

The RTL of 1.0 in ``rtl/`` is unchanged. The change is a patch
(``eco/rtu_top_cull_rtl.patch``) that make applies to a copy, with the
testbench's patch beside it, and the ECO's layout is built in
``build/rtu_top_cull`` from a copy of the top's database after its ECO stage.
The 1.1 top is signed off as ``rtu_top_cull`` (``signoff/rtu_top_cull.toml``).

The ECO
-------

Comparing the two syntheses found four register inputs whose next state
changed (``u_feeder.op_cull``, ``u_apb_bridge.response_data[0]``,
``response_data[1]`` and ``response_error``) and the new register
``u_regs.debug_cull_disable``. Their new cones were copied in, and the gates
of the old cones that drove nothing else were removed.

==================  ========  =====
figure              measured  bound
==================  ========  =====
cells added         41        50
cells removed       13        15
cells moved         0         0
cells resized       0         0
nets rerouted       136       150
hold buffers        0         \-
==================  ========  =====

Every start cell was locked while the new cells were placed, and a
whole-design repair of the result found nothing to do. The new register is
clocked from the nearest leaf of the core clock tree and is flop 447 of scan
chain 16.

Sign-off
--------

The clean run clean-5, one ``make signoff`` from a fresh clone at commit
215d073 with an empty home folder, exited 0 after 76 min 23 s. It built
both levels of 1.0 and the ECO of 1.1, signed off all three configurations
and ran every own check on both tops:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 92 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The own checks of the 1.1 top: flat timing with the eight tiles in both
modes at both corners, the scan shift through all 20 chains with chain 16
one flop longer than on 1.0, the four-state check, the SLVT share and the
equivalence proof of its netlist against the patched RTL. Every figure
equals those of the stage-by-stage runs tile-final-5, top-final-6 and
cull-1. In the same clone, ``signoff run --release`` on the 1.1 top passed,
and ``make handoff`` built and read back every view of the tile and of both
tops, the 1.1 views with their LEF, pins and ports equal to those of 1.0:

.. code-block:: text

   signoff run signoff/rtu_top_cull.toml --release: SIGNOFF PASS rtu_top_cull: 31 passed; not applicable: antenna, rebuilt, faults
   PASS views of rtu_top in .../build/handoff/rtu_top_cull: LEF, pins and ports equal those in .../build/handoff/rtu_top
   PASS spef compare rtu_top: hand-off 136.0 pF, sign-off 130.9 pF over 26776 nets, +3.9%

The clean run before it, clean-4 at commit 8c6b6dc, had failed the record
check of the 1.1 top alone: ``runs/signoff.csv`` held a power figure of
63.0 mW from a development run whose levels check had not counted the
tiles, against 119.08 mW measured, which commit a171341 records. The
runs' record of clean runs gives both.

======================================  ============  ============
figure (top)                            1.0           1.1
======================================  ============  ============
setup slack, func, SS                   +110.2 ps     +111.7 ps
hold slack, FF                          +7.5 ps       +7.6 ps
hold slack, SS                          +17.7 ps      +17.7 ps
static IR drop                          1.31% of 2%   1.31% of 2%
placed cells                            23,887        23,915
power (sign-off's workload)             119.2 mW      119.1 mW
======================================  ============  ============

Findings of the 1.0 review
--------------------------

- The ``scan_en`` arrival figures of the integration notes are computed by
  ``make scan-enable-arrival`` and were regenerated on the released layouts,
  with the same values.
- The cause of the 38 ps rise of the top's ``clk`` insertion delay between
  top-final-5 and top-final-6 is given in the top's clock tree record: a
  longer trunk above the tiles' pins, which came with the floorplan change
  of top-final-6 and the new placement of the top's flops. Which of the two
  set the trunk is not shown by a committed run. Release 1.1 keeps the
  tree, and its insertion delay is in the integration notes.
- The merged GDS of each level defines every cell once, and the read-back of
  ``make handoff`` fails on a cell defined twice or differing from its
  source.
- The hand-off SPEF's capacitance excess was measured again on the released
  layouts (1.0 known limitations), and ``make handoff`` now measures it each
  time.
- ``make signoff`` checks its prerequisites first, and the README gives the
  install step.

Known limitations
-----------------

Those of release 1.0 hold, except the doubled cells of the GDS. Beyond them:

- The window of a ``DEBUG`` write at the ports is wide (the core takes the
  write about 30 ns after the access phase begins and 40 ns before it
  completes), so no test at the ports can tell a change of one edge in where
  the core switches. The rule at core edges is checked against the testbench's
  own record of each write.
- A ``DEBUG`` write in progress when ``rst_n`` falls is not judged by the
  testbench, which fails such a case rather than guess its outcome.
- The random mutant draw placed no mutant in the ``DEBUG`` logic. Hand-made
  faults of that logic, each caught by the testbench, stand in for it
  (clarkia-RTU verification notes).
- CI runs the top's mutant draw on the sources of 1.1 alone, because both
  top draws do not fit its 20 minutes. ``make signoff`` runs both.
- This release keeps the fault of ``pready`` at the APB reset of release 1.0
  (a response loaded at edge p or p+1 completes at the next edge an access
  that the master begins at p or after, which is never performed); release
  1.4 mends it.

Release 1.0
===========

Release 1.0 of clarkia-RTU is commit 76302d6. It is the hard macro
``rtu_top`` in ASAP7 at 1.0625 GHz, with eight copies of the hardened tile
``rtu_tile`` and seven SRAM macros, as the clarkia-RTU specification
describes it. The RTL is frozen at commit 76e50b3 and has not changed since.

Contents
--------

The release holds the RTL and its self-checking testbench, the reference
model and its vector generators, the constraints of both modes at both
levels, the synthesis, scan, floorplan, power grid, placement, clock tree,
routing and ECO scripts, the sign-off configuration of both levels, the
documents in ``doc/`` and the run records in ``runs/``. ``make handoff``
builds the views that chip integration receives from the final databases
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) and
reads each back in the tool that uses it. The views themselves are built
files and are not part of the repository.

Sign-off
--------

The clean run clean-3, one ``make signoff`` from a fresh clone at commit
76302d6, gave these verdicts. The project's own checks passed in the same
run: flat timing of the top with the eight tiles in both modes at both
corners, scan shift through all 22 chains (2 in the tile, 20 in the top),
the four-state check of the control outputs, the SLVT shares, the floorplan
checks, the datapath sites and the equivalence proof of the top.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the same clone, after clean-3, ``signoff run --release`` passed at both
levels, and ``make handoff`` built every view of both levels and read each
one back.

.. code-block:: text

   signoff run signoff/rtu_tile.toml --release: SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/rtu_top.toml --release:  SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=======================================  ==============  ==============
figure                                   rtu_tile        rtu_top
=======================================  ==============  ==============
setup slack, func, SS                    +39.0 ps        +110.2 ps
hold slack, FF                           +8.9 ps         +7.5 ps
static IR drop                           0.37% of 1%     1.31% of 2%
placed cells                             22,265          23,887
global route overflow                    0               0
DRC and router violations                0               0
=======================================  ==============  ==============

Flat timing of the top with the eight tiles gives +38.9 ps of setup at the
slow corner and +6.4 ps of hold at the fast corner in ``func``. Its worst
hold, +4.0 ps at the slow corner in ``shift``, lies on the top's input port
``tmax_value[9]``, which the top's own sign-off reads at +17.7 ps.

Known limitations
-----------------

- The SRAM macros have typical-corner views only. Their timing at the slow
  and fast corners is the typical view with a derate of 10%, and their
  power, which sets the top's IR drop, is the typical view's figure plus
  4 mW a macro. These figures are estimates.
- The multicycle exceptions on the top's scan ports in ``func`` rest on
  equivalence proofs of both levels with ``scan_en`` held at 0. The proofs
  do not cover glitches, clock domain crossings or the shift mode.
- Mutants survive that no port can show. They are listed with their
  reasons in the clarkia-RTU verification notes.
- The hand-off SPEF is extracted by the layout tool, which reads more wire
  capacitance than sign-off's extraction, so the hand-off views are
  slightly pessimistic against sign-off. Re-measured on the released
  layouts of clean-3, the excess is 9.3% over the tile's nets (31.3 pF
  against 28.6 pF) and 3.9% over the top's (135.8 pF against 130.7 pF),
  and the hand-off reads higher on 97% and 92% of the nets. The kit
  gives one set of extraction rules, so the three corners' SPEF files are
  identical. On clean-3 the top's
  Liberty hold checks read up to 13.3 ps more than flat timing at its inputs
  (7.7 ps at the fast corner), and no arc reads more than 0.9 ps less.
- In the top's GDS most cells of the tile's layout are drawn twice with the
  same shapes, once from the tile and once from the cell library, because
  the merge reads both. Release 1.1 fixes the merge at both levels, so a
  build of either release from the commit of 1.1 defines each cell once.
- The ECO stage times with the layout tool's extraction, which read the
  top's fast-corner hold 0.8 ps higher than sign-off on clean-3, so its
  8 ps hold margin leaves about 7.5 ps by sign-off.
- The APB bridge's ``pready`` is its port register alone, loaded whether or
  not the master still holds the access phase. A response that the APB side
  loads at edge p or p+1 (p being the first ``pclk`` edge that samples
  ``presetn`` low, p+1 the last edge before the APB side is reset) completes
  at the next edge an access that the master begins at p or after, with the
  abandoned access's response, and that access is never performed. This
  release keeps the fault; release 1.4 mends it (clarkia-RTU specification,
  section APB reset).

Open items
----------

No sign-off check and no closure finding is open in this release.
