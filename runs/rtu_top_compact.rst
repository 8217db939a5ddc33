============================
Release 1.4: the compact top
============================

Release 1.4 lays out the top afresh in two columns of four spare tiles
(clarkia-RTU specification, section Release 1.4). The runs below were made in
the development build with ``make top-compact-grt`` and ``make
top-compact-final``, which redo each stage whose inputs changed, on the views
of ``rtu_tile_spare`` and the synthesis of the sources of release 1.3. Each
run took between 20 s and 90 s from placement to GDS on eight threads.

compact-1: the channels kept from placement
============================================

The first placed floorplan kept the channels between the rows of tiles and
the centre channel under soft blockages, as release 1.0 keeps its channels.
Global placement then had no rows near the tiles but the result strip's, and
timing-driven placement put the operand bus's buffers there, 110 um east of
the pins, so the bus went from the feeder to the east edge and back::

    rebuffer4391  (72.9, 2.2)      rebuffer4390  (282.8, 26.0)
    rebuffer4397  (284.4, 184.8)   rebuffer4406  (224.2, 259.9)  -> u_tile_4/op_id[15]
    worst slack max -407.89

compact-2: the first placed floorplan with open channels
=========================================================

With the channels open to placement the placed top met timing, with the
operand bus register left where the placer put it, in the feeder (565 of its
flops between x 41 and 118 um, 153 of them between y 160 and 180 um)::

    worst slack max 55.32                     (placed top, estimated wires)
    op_v0_y[15] into u_tile_3: arrival 768.2 ps, slack 64.7 ps
    PASS flat rtu_top_compact func slow at 941.176 ps: setup WNS 121.4 ps ...
      top without parasitics, tiles without parasitics, ideal clocks

This decided the register's place (design review, row C1): the bus closes
from the feeder, so the register keeps its stage and its place, and its
inputs need not cross column A. Moving it toward the centre channel would
not have shortened the wire beyond it, whose length is set by the span of
the eight pins.

The global route of compact-2 failed with 12,294 tracks over capacity. Bins
of 10 um show where (H horizontal, V vertical)::

    column A, channel between rows 1 and 2   H   8,048
    centre channel beside row 2              V   1,676
    centre channel beside row 1              V   1,177

Every bit's tree crossed column A at the median of its eight pins, in the
middle channel, together with the result bus and the tmax update, and the
trees that repair built on the bus ran two or three times along the centre
channel beside the inner rows. The picture of this route
(``doc/images/rtu_top_compact_congestion_2.png``) shows both.

compact-3 to compact-15: giving each bus its channel
====================================================

==========  ===========================================  ============  ============  =========
run         change                                       overflow,     overflow      slew
                                                         first route   after repair  misses
==========  ===========================================  ============  ============  =========
compact-2   first placed floorplan                       12,294        failed        \-
compact-3   operand registers fixed beside the channels  1,083         \-            \-
            below row 0 and above row 3; reserve 0.05
            on M3 to M7
compact-4   taps at the mouths, two or three a bit; no   4,611         failed        \-
            rows in the centre channel or 5 um into the
            channels beside it
compact-5   one tap for all rows at the middle channel   35            68            \-
            for 46% of the bits; result bus at the
            outer channels
compact-6   40% single taps, blocks 24 um wide           3             3             \-
compact-7   all operand registers beside the channels    0             1             \-
            below row 0 and above row 3
compact-8   no reserve on M4 to M7                       0             1             \-
compact-9   M2 reserve 0.10                              0             0             285
compact-10  three taps (outer channels and the middle)   247           21            0
            in place of single taps, 41% of the bits
compact-11  first tap drives the others over column A    31            13            156
compact-12  relays one channel apart, ``BUFx12f`` first  45            33            11
            taps
compact-13  ``BUFx16f`` first taps, slots by column      165           62            50
compact-14  each far tap fed along its own channel by    1             5             0
            an inverter of its own in the feeder
compact-15  register and inverter blocks 32 um wide      0             0             0
==========  ===========================================  ============  ============  =========

compact-3 fixed the operand registers in two blocks of the feeder, beside
the channels below row 0 and above row 3, by the height of each bit's pins.
The middle channel cleared, and what was left lay at the channels' mouths
and in the centre channel beside row 2 (191 tracks), where repair's trees
still doubled back. compact-4 gave every bit its taps, so that the centre
channel cleared, but the mouths of the two channels that carried most taps
(404 each) and the middle channel, which still carried the result bus, did
not.

A single tap for all four rows (compact-5 to compact-9) routed with no edge
over capacity once the bus registers stood beside the channels below row 0
and above row 3 and M2's reserve was 0.10 (compact-9), but its far pins saw
up to 513 ps of slew against the tile's 320 ps::

    u_tile_4/op_org_y[31]                 319.72  513.49 -193.78 (VIOLATED)

The three-tap bits that replaced them (compact-10) needed their far taps fed
from the register 145 um away. Repair put its repeaters for those wires
among the taps of the middle channel, and 351 of its nets crossed that
channel's mouth. Driving the far taps from the first tap over column A
(compact-11), then through relays one channel apart (compact-12, compact-13),
moved the crowding into the tap blocks at the other mouths and left slew
misses at the relays. compact-14 feeds every far tap along its own channel
from an inverter of its own on the register's output, in the feeder beside
that channel, so that the operand bus crosses no tile and each channel
carries only its own taps' inputs. The last edges over capacity lay in the
dense register blocks of the feeder (capacity 16 to 22 against 27 to 34
elsewhere), and blocks 32 um wide in place of 24 (compact-15) cleared them::

    [INFO GRT-0096] Final congestion report:
    Total          9104179       1480300           16.26%             0 /  0 /  0

No edge is over capacity after the first route or after any round of repair
that follows it (no GRT-9010 line, and no report of a congested edge after
repair). The ECO stage found::

    mode   corner   setup before    setup after    hold before     hold after
    func   slow         100.2 ps       100.2 ps        27.9 ps        29.6 ps
    func   fast         252.9 ps       252.9 ps         7.5 ps         8.7 ps
    limit violations         0 before, 0 after

compact-16: names of the bus's nets
===================================

compact-15's first sign-off stopped in the netlist and parasitics checks: each
tap's output net had the tap's own name, so the Verilog reader found a cell
and a wire of one name and the SPEF reader took the net's nodes for the cell's
pins (1,342 nets without parasitics). The nets were renamed
(``operand_bus_c<k>_<bit>``), and the layout is otherwise that of compact-15.
Its sign-off passed every check but the record, which had no row yet
(setup +105.1 ps at SS, hold +7.3 ps at FF, ``frozen`` 2 of 2 with ``ports``
and ``pin_order`` against 1.0's DEF). The own checks then failed in flat
timing at the fast corner in func::

    FAIL flat rtu_top_compact func fast at 941.176 ps: setup WNS 259.7 ps TNS 0.0 ps (0 ends),
      hold WNS -3.4 ps TNS -57.8 ps (50 ends), 8 tiles, top extracted, tiles extracted, propagated clocks
    u_feeder.tri_v2_x_port_reg[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  255.5  252.0   -3.4 (VIOLATED)

All 50 ends are west input ports into their port registers. Their budgets
count from the mean clock arrival at the registers, and flat timing takes
that mean over the tiles' registers too, which are clocked about 10 ps
earlier at the fast corner than the top's own; sign-off of the top alone
gave the same paths +7.3 ps.

compact-17 to compact-22: hold margin
=====================================

==========  =========================================  ============  ============  ==========  ==========
run         change                                     overflow,     overflow      hold at FF  flat hold
                                                       first route   after repair  (flow)      at FF
==========  =========================================  ============  ============  ==========  ==========
compact-17  hold margin of the flow's repairs 20 ps    2             1             +17.0 ps    \-
compact-18  15 ps                                      1             1             +12.1 ps    \-
compact-19  bus blocks on every other row              0             2             +9.7 ps     \-
compact-20  repairs at 10 ps, ECO stage at 20 ps       0             0             +19.9 ps    \-
compact-21  ECO stage at 14 ps                         0             0             +12.3 ps    -0.1 ps
compact-22  ECO stage at 17 ps                         0             0             +15.4 ps    +2.8 ps
==========  =========================================  ============  ============  ==========  ==========

A larger margin in the repairs before detailed routing added hold buffers in
the feeder's register blocks and put the global route one track over there
again. The ECO stage on the routed layout places only the buffers that it
adds and reroutes their nets incrementally; its reroute ended with no
overflow at every margin. At 20 ps it added 2,392 cells, at 17 ps 1,644
(compact-22), most of them on scan links, which have the least hold slack in
shift mode.

compact-22 passed sign-off::

    SIGNOFF PASS rtu_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_kilotest_cycles=1249 bench_latency_cycles=55 synth_cells=8775 die_area_um2=93630
      core_area_um2=80380 cell_area_um2=3525.6 wire_length_um=8.4086e+05 power_mw=120.05
      period_ns=0.94118 setup_slack_ns=0.08904 hold_slack_ns=0.013774

and every own check (``make own-checks-compact``, 14 min 4 s)::

    PASS flat rtu_top_compact func slow at 941.176 ps: setup WNS 33.5 ps ..., hold WNS 24.2 ps
    PASS flat rtu_top_compact func fast at 941.176 ps: setup WNS 259.5 ps ..., hold WNS 2.8 ps
    PASS flat rtu_top_compact shift slow at 10000.000 ps: setup WNS 485.0 ps ..., hold WNS 24.8 ps
    PASS flat rtu_top_compact shift fast at 10000.000 ps: setup WNS 683.5 ps ..., hold WNS 3.3 ps
    op_*       4464 first cells: latest  578.1 ps after the mean (u_tile_0/input236/A), ...   (SS)
    u_tile_6    558 op_* pins: earliest   30.0 ps after the mean (u_tile_6/op_start), 0 below 5.0 ps   (FF)
    rtu_top: EQUIVALENT (exit 0) in 3.4 s, build/rtu_top_compact/final.v
    SPARE CHECK PASS
    top floorplan: PASS

The latest operand bit reaches a tile 578.1 ps after the tiles' mean clock
at SS (591.1 ps in release 1.3), and the worst operand path into a tile has
186.8 ps of setup slack in flat timing.

Hold buffers
------------

``make hold-causes`` (commit 7914eba, on the development layouts of 1.0,
top-spare-2 and compact-22, whose final DEFs equal clean-8's and check-10's)
counts the hold
buffers of each top by where their fan-out leads, passing buffers, other hold
buffers and inverters, after the clock tree (cts), after routing (route) and
after the ECO stage (final):

=============================  ======  ======  ======  ======  ======
fan-out leads to               1.0     1.3     1.4     1.4     1.4
                               final   final   cts     route   final
=============================  ======  ======  ======  ======  ======
SRAM input                     2,373   2,396   2,060   2,277   2,277
SRAM input and logic           634     576     1,342   1,556   1,556
logic input                    248     543     115     149     150
flop D                         903     1,472   972     1,665   1,825
scan input (SI)                123     143     133     203     1,686
output port                    \-      198     \-      653     653
in all                         4,281   5,328   4,622   6,503   8,147
=============================  ======  ======  ======  ======  ======

(SRAM input and logic includes 10 buffers of 1.3 that also lead to a scan
input; scan input includes 7 and 8 of 1.4 that also lead to logic.) Against
1.3 the compact top adds:

- 1,543 on scan links, 1,483 of them in the ECO stage, whose hold margin is
  17 ps in place of 8 ps for the flat hold of the west input ports;
- 455 on the hit record's output ports, whose registers at the middle of the
  east edge are clocked 41.7 ps before the ports' reference clock at FF (34.1
  ps in 1.3), so each bit needs three buffers where 1.3's needs one;
- 353 in front of flops' D pins, 160 of them in the ECO stage;
- 468 on the SRAMs' inputs and the logic on their nets.

For each SRAM the report gives the skew at FF between its clock and the
registers that launch into it, and the hold buffers before its inputs
(3,889 against 3,038 in 1.3 and 3,076 in 1.0):

=======================  ===============  ===============  =========  =========
SRAM                     skew 1.3 (ps)    skew 1.4 (ps)    hold 1.3   hold 1.4
=======================  ===============  ===============  =========  =========
``u_ray_store``          8.9              3.1              1,268      1,394
``u_tmax_store``         11.5             11.7             241        282
``u_tri_store_0``        4.8              3.0              287        379
``u_tri_store_1``        5.4              3.8              284        392
``u_tri_store_2``        -6.6             4.8              413        371
``u_tri_store_3``        1.0              8.9              241        666
``u_tri_store_4``        -1.5             3.2              304        405
=======================  ===============  ===============  =========  =========

``u_tri_store_3``, whose clock comes 7.9 ps later against its registers than
in 1.3, takes 425 more. The other SRAMs take 10 to 38% more with skews
below 1.3's or within 0.2 ps of them, except ``u_tri_store_2`` (fewer,
although its skew rose by 11.4 ps) and ``u_tri_store_4`` (skew up 4.7 ps). The registers that launch
into the SRAMs stand 5.0 to 28.3 um from their pins in the compact top and
19.9 to 66.3 um in 1.3, which by estimate changes the wire delay at FF by
less than one buffer's delay. So the final skew and wire explain ``u_tri_store_3`` and not the
rest; most of the rise is already there after the repair that follows the
clock tree (SRAM classes 3,402 against 2,694 in 1.3), which times the tree
before routing, and that repair's view of the skew was not traced further.

check-10: the compact top from a fresh clone
============================================

At commit 40e06e1, a fresh clone with an empty home folder and an empty
``build/`` built the layouts of release 1.0, the spare tile and its views,
the synthesis of the sources of 1.3 and the compact top, signed off
``rtu_tile_spare`` and ``rtu_top_compact`` and ran ``make own-checks-compact``,
in 45 min 44 s with exit 0 (not the full ``make signoff``, which is left to
the clean run of the release)::

    SIGNOFF PASS rtu_tile_spare: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_top_compact: 30 passed; not applicable: lock, antenna, rebuilt, faults

The compact top's final DEF is byte for byte that of compact-22, and those of
``rtu_tile``, ``rtu_top`` and ``rtu_tile_spare`` are those of clean-8. The own
checks gave the figures of compact-22.

compact-mend-1: the APB ready mend in metal
===========================================

``pready`` was the bridge's port register alone. At edge p+1, the last edge
before the APB side is reset, the bridge still took the acknowledge of an
abandoned access and loaded its response, and nothing masked it, so the
access that the master began in the cycle after p ended at p+2 with that
response and was never performed. The mend ANDs ``pready`` with the APB
reset synchronizer's output (``eco/rtu_top_compact_rtl.patch``). In the
routed netlist both registers have only QN, and the port is driven by
``output1013`` (BUFx2) from the inverter ``_11015_`` of the ready
register's QN, so ``eco/ready_patch.py`` wires the nearest unused spare
NOR2 of the two QN nets to the buffer's input::

    ready register u_apb_bridge.pready_port_reg$_DFF_P_, QN _02918_, at 44.44 302.13 um
    reset register u_apb_reset_sync.reset_n_out$_DFF_P_, QN _02901_, at 40.99 302.94 um
    port buffer output1013 (BUFx2_ASAP7_75t_L) at 52.70 302.94 um, input net1013 before the change
    spare spare_c15_nor0 (NOR2x1_ASAP7_75t_L) at 46.17 297.00 um, 5.7 um from the centre of the three

The layout script of release 1.3 (``flow/metal/apply.tcl``) made the change
on the routed base, whose final DEF is byte for byte that of compact-22::

    pins of the change, worst    5801.3 ps setup, 51.7 ps hold
    nets rerouted                5
    cells added                  0
    cells removed                0
    cells moved                  0
    cells resized                0
    slew, load, fanout misses    0 before, 0 after
    router violations            0
    antenna violations           0

``checks/metal_layers.py`` finds 0 components changed and 5 nets changed
(1 new) on M1 to M5 and their vias. The first sign-off of the mended top
failed ``levels`` and ``record`` only, because that build had not yet signed
off ``rtu_tile_spare``, so the tile's power was missing from the top's
(64.4 mW against 120.05 mW recorded). After the tile's sign-off the top's
run with ``--record`` passed::

    SIGNOFF PASS rtu_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==============  ===============
figure                          compact-22      compact-mend-1
==============================  ==============  ===============
setup at SS (func)              +89.0 ps        +89.0 ps
hold at FF                      +13.8 ps        +13.8 ps
flat hold at FF (func, shift)   +2.8, +3.3 ps   +3.0, +3.3 ps
flat setup at SS                +33.5 ps        +33.5 ps
power                           120.05 mW       120.05 mW
wire length                     840,863 um      840,889 um
cells of the synthesis          8,775           8,764
mutants (full, control)         28/30, 15/20    28/30, 15/20
==============================  ==============  ===============

The flat hold at FF in func moved by 0.2 ps at the west input register
``u_feeder.tri_v1_x_port_reg[23]``, far from the five nets of the mend at
the bridge; the cause was not traced.

The bench's new APB reset wait sweep fails on the RTL of release 1.3 with
nine lines at offset 4 (``make compact-bench-unmended``), for example::

    fail run/test=reset_apb: BENCH FAIL cycle 5994 (5645911): APB reset wait, ID read behind an abandoned ID write, presetn 4 cycles into its access phase: pready 1 at edge p+2 in the APB reset, prdata 00000000 pslverr 1

``make own-checks-compact`` passed on the mended layout, the four-state
check (795 outputs), the equivalence proof with the mended sources and the
20 scan chains included. The clean run clean-10 rebuilt the base and the
mended top byte for byte and built their hand-off views (runs record, Clean
runs of make signoff).

compact-mend-2: ``pready`` from the synchronizer's first flop
=============================================================

A master that samples ``presetn`` with its own flop can see the reset at
edge p-1, leave its access and set up the next one at p. The APB side still
ran at p, loaded the abandoned access's response there, and that response
completed the new access at p+1, which the mend of compact-mend-1 masked
only from just after p+1. The first try ANDed ``pready`` also with the APB
reset synchronizer's first flop (a new output ``reset_n_first`` of
``rtu_reset_sync``), which falls just after p. The layout took it from two
spare NOR2 and a spare inverter (8 nets rerouted, no cell added, removed,
moved or resized), equivalence and the bench passed, and the sign-off failed
in ``crossings``::

    fail reset/presetn: presetn to u_apb_reset_sync.stage1: stage 1 of 2 (u_apb_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds pready, u_apb_reset_sync.reset_n_out

The check is right: a metastable first stage would reach a port that the
master samples. Any flop that changes just after p samples ``presetn`` at p,
so no mend that makes ``pready`` 0 from just after p keeps the first flop to
the second alone. The run was stopped, and its design (commit 972b567) was
replaced by that of compact-mend-3.

compact-mend-3: the ready register loaded only in the access phase
==================================================================

The bridge now loads its ready register only at an edge at which ``psel``
and ``penable`` are 1, and ``pready`` stays the AND of that register and the
synchronizer's output. A master that has left its access at edge p is not in
an access phase there, so the response loaded at p is not presented, and the
output flop covers a response loaded at p+1. ``eco/ready_patch.py`` designs
both parts on the base and checks both cones by truth table::

    ready register u_apb_bridge.pready_port_reg$_DFF_P_, QN _02918_, D _09649_, at 44.44 302.13 um
    reset register u_apb_reset_sync.reset_n_out$_DFF_P_, QN _02901_, at 40.99 302.94 um
    psel buffer input140 (BUFx2_ASAP7_75t_L), net net140, at 40.18 302.94 um
    penable buffer input138 (BUFx2_ASAP7_75t_L), net net138, at 40.72 302.94 um
    spare spare_c15_nand3 (NAND2x1_ASAP7_75t_L) at 45.20 297.27 um, 5.5 um from the centre
    spare spare_c15_inv0 (INVx1_ASAP7_75t_L) at 46.22 297.27 um, 5.4 um from the centre
    spare spare_c15_nor1 (NOR2x1_ASAP7_75t_L) at 45.52 297.00 um, 5.7 um from the centre
    spare spare_c15_nor0 (NOR2x1_ASAP7_75t_L) at 46.17 297.00 um, 5.7 um from the centre

The layout script made the change on the routed base of compact-22::

    pins of the change, worst    5800.8 ps setup, 10.4 ps hold
    nets rerouted                12
    cells added                  0
    cells removed                0
    cells moved                  0
    cells resized                0
    slew, load, fanout misses    0 before, 0 after
    router violations            0
    antenna violations           0

The worst hold of the change, 10.4 ps at FF by the layout tool, is on the
register's new next state from the ``penable`` input buffer, above the
stage's 8 ps margin. Sign-off finds the same path the worst of the top at FF,
+9.9 ps (0.0 ps of input delay at the fast corner, then the input buffer and
the two spares)::

    Startpoint: penable (input port clocked by apb_clk)
    Endpoint: u_apb_bridge.pready_port_reg$_DFF_P_
         1    0.7354    0.0075    0.0067    0.0928 ^ spare_c15_nand3/Y (NAND2x1_ASAP7_75t_L)
         1    1.5579    0.0098    0.0070    0.0997 v spare_c15_nor1/Y (NOR2x1_ASAP7_75t_L)
                                            0.0099   slack (MET)

The sign-off of the development build passed::

    PASS  crossings    9 of 9 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 1677 s
    SIGNOFF PASS rtu_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

``make own-checks-compact`` passed: flat timing, the four-state check, the
20 scan chains, the equivalence proof with the mended sources, the spare
check with the four spares, and ``checks/metal_layers.py``, which finds 0
components changed and 12 nets changed (4 new) on M1 to M6 and their vias.
The bench fails on both faulty sources (verification notes, APB reset wait
sweep)::

    compact-bench-unmended: run reset_apb failed on the RTL of release 1.3, as it must
    compact-bench-first-mend: run reset_apb failed on the first mend of release 1.4, as it must

==============================  ===============  ===============
figure                          compact-mend-1   compact-mend-3
==============================  ===============  ===============
setup at SS (func)              +89.0 ps         +89.0 ps
hold at FF                      +13.8 ps         +9.9 ps
flat hold at FF (func, shift)   +3.0, +3.3 ps    +3.0, +3.3 ps
flat setup at SS                +33.5 ps         +33.5 ps
power                           120.05 mW        120.05 mW
wire length                     840,889 um       840,920 um
cells of the synthesis          8,764            8,757
spares used, nets rerouted      1, 5             4, 12
mutants (full, control)         28/30, 15/20     28/30, 15/20
==============================  ===============  ===============
