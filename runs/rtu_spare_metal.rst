==========================================
Release 1.3: spare base and metal-only ECO
==========================================

Release 1.3 lays out both levels again at 941.176 ps with spare cells, and
then adds ``COUNT_FREEZE`` and ``ID`` 0x52545503 to the routed top in metal
and via layers only (clarkia-RTU specification, section Release 1.3). The
runs below were made stage by stage in the development build with ``make
tile-spare-final tile-spare-views``, ``make top-spare-final`` and ``make
metal-final``, then ``signoff run --record`` on each configuration.

tile-spare-1: the spare tile
============================

The tile synthesizes from ``rtl/`` to the same 17,796 cells as release 1.0.
After global placement ``flow/spare/spares.tcl`` placed seven clusters
(four on a 2 x 2 grid, two at the schedule's history registers and one at
the result registers), 119 cells, and the tile's scan stitching took the
seven spare flops into its two chains (2,221 flops each). The placed cells
fill 58.0% of the core of 1.0, and all 4,388 scripted registers stay at
their sites. The routed tile passed sign-off at the first run::

    SIGNOFF PASS rtu_tile_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.033534 hold_slack_ns=0.009168 power_mw=6.9588 die_area_um2=6098.8

The spare tile's clock tree is 4.8 ps shorter at the fast corner (mean
100.2 ps against 105.0 ps), and its result outputs switch about 20 ps
earlier than those of 1.0 at that corner.

Global route of the spare tile
------------------------------

tile-spare-1's global route ends with one gcell edge one track over the
router's adjusted capacity, with free tracks left (the tile of 1.0 ends with
none), and detailed routing is clean::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
      comment: capacity:20 usage:21 congestion:1
      bbox = (23.9400, 30.2100) - (24.5100, 30.7800)

The edge lies beside the operand buffer's register columns, near where the
fast tile's edges lay (x = 25.7 um), and the nets over it include the
clock's first leaf. Three changes of global placement were tried in another
clone, each up to global route, and none removed it:

=====================================================  ==============================
change to ``flow/tile_spare/settings.mk``              edges over at the end
=====================================================  ==============================
none (tile-spare-1)                                    1, one track
one site of padding, as in the fast tile               1, one track, at (43.9, 21.1)
``PLACE_DENSITY`` 0.62 in place of 0.65                2, one track each
padding and a routability target of 0.9                12
=====================================================  ==============================

The tile of release 1.3 keeps the settings of tile-spare-1. The edge is
listed as open in the release notes.

top-spare-1 and top-spare-2: the spare top
==========================================

top-spare-1 placed 22 clusters, 14 of them on a 3 x 6 grid over the whole
core. Sign-off failed one check::

    FAIL  clocks  15 of 16 items passed
      fail port_skew/func/SS/core_clk: 0.051217 ns (at most 0.047059),
        u_feeder.ray_ready_port_reg$_DFF_P_/CLK at 0.474, mean 0.4227; 152 of 833 port registers over

``make clock-tree-top`` showed the cause. The flops' clock arrival spread
over 77 ps at the slow corner (16 ps on the top of 1.0), and the tiles'
over 70 ps. Grid clusters stood in empty corners of the core and in two
tile channels, where their spare flop was the only sink, and the tree
builder gave each of them a branch of its own. Hold repair then added
7,093 buffers, against 4,281 on the top of 1.0.

top-spare-2 leaves out a grid point with no register within 20 um
(``SPARE_GRID_REACH``) and takes a 4 x 10 grid, so 15 grid clusters remain,
all beside existing logic, and 23 clusters in all (393 cells):

=============================  ===========  ===========  ===========
figure                         1.0 top      top-spare-1  top-spare-2
=============================  ===========  ===========  ===========
flop clock arrival at SS (ps)  474.8-491.0  425.8-503.0  416.5-449.4
tile clock arrival at SS (ps)  290.7-298.9  278.6-349.1  265.8-302.2
port register most off mean    10.3 ps      51.2 ps      19.2 ps
hold buffers                   4,281        7,093        5,328
placed cells, spares included  23,887       26,670       24,914
=============================  ===========  ===========  ===========

Sign-off of top-spare-2 passed::

    SIGNOFF PASS rtu_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.10501 hold_slack_ns=0.006843 power_mw=118.92 synth_cells=8703

Of the 5,328 hold buffers, 2,682 lead to SRAM inputs as on 1.0 (2,729),
1,477 to flop inputs (903 on 1.0), 833 to other logic (526) and 198 to
output ports (none), by ``checks/hold_buffer_paths.tcl`` run by hand on the
final DEF. The rest of the
difference from 1.0 was not examined.

metal-1 to metal-5: the metal-only change
=========================================

``eco/metal_patch.py`` designs the change on the base's routed netlist and
``flow/metal/apply.tcl`` applies it as pin connections, reroutes the nets
that it touches and times the result. Each attempt was judged by the
layout script's record and by a path report of the worst endpoint.

=========  ==================  ===============================================  ==========
run        base                design                                           worst setup
=========  ==================  ===============================================  ==========
metal-1    top-spare-1         every gate nearest its loads, ``freeze`` wired   -280.7 ps
                               directly to the far cuts
metal-2    top-spare-1         spare buffers about 80 um apart carry            -109.5 ps
                               ``freeze`` to gates more than 60 um away
metal-3    top-spare-1         ``HIT_COUNT`` cut at the one net nearest the     +28.0 ps
                               counter that every path of its event passes
metal-4    top-spare-1, then   the buffer chain starts at the register's        +48.6 ps,
           top-spare-2         output, not at its inverter                      +46.4 ps
metal-5    top-spare-2         the register drives its scan link and one        +52.4 ps
                               buffer; a cut's complement is tapped only
                               within 40 um of its loads
=========  ==================  ===============================================  ==========

In metal-1 the register's ``QN`` (an ``SDFHx1``) and one ``INVx1`` drove
wires of 120 to 220 um with 800 ps of slew, and the path to
``u_regs.launch_count[7]`` missed by 280.7 ps. With the buffer chain the
worst path ran from the register through the chain to the cut at
``u_result_collect.hit_flag_port_reg`` and back through 480 ps of the
base's own wiring to ``u_regs.hit_count[23]``; cutting nearer the counter
(net ``net11314``, at the feeder) took 137.5 ps off the worst path. metal-4 passed the
layout script but failed the sign-off's slew check on 8 pins: the complement
tap of ``TEST_COUNT`` hung 265 um of wire on the output of
``u_feeder.req_valid_port_reg`` (457 ps of slew), and the next attempt, with
the register's buffer, still overloaded that net and the hit flag's
inverter. The layout script
now fails when slew, load or fanout misses grow, and metal-5 has none.

metal-5 uses 40 spare gates and one spare flop; ``spare_c17_flop0`` is
``u_regs.count_freeze``. From the patch report:

=================  ===================  =====  ================================================  ========
gate               spare                type   function                                          to loads
=================  ===================  =====  ================================================  ========
freeze_q_buffer    ``spare_c17_buf0``   BUF    the register's output to the change               123.0 um
x1                 ``spare_c17_nand0``  NAND2  address bits 1:0, 11:8 and 2 zero, inverted       9.9 um
x2                 ``spare_c18_nand0``  NAND2  address bits 3 and 4 zero, inverted               1.7 um
x3                 ``spare_c18_nand2``  NAND2  address bits 6 and 7 zero, inverted               9.5 um
common             ``spare_c18_nor1``   NOR2   address bits other than 5 to 7 zero               9.5 um
bit5               ``spare_c18_nor0``   NOR2   bit 5 set, bits 6 and 7 zero                      0.9 um
select_n           ``spare_c18_nand3``  NAND2  address is not 0x020                              1.5 um
select             ``spare_c18_inv1``   INV    address is 0x020                                  11.0 um
write_n            ``spare_c17_nand3``  NAND2  no write strobe of 0x020                          1.5 um
write              ``spare_c17_inv0``   INV    write strobe of 0x020                             2.7 um
freeze             ``spare_c18_inv2``   INV    ``freeze``                                        9.9 um
hold_n             ``spare_c17_aoi0``   AOI22  next ``freeze``, inverted                         3.0 um
freeze_d           ``spare_c17_nor0``   NOR2   next ``freeze``, 0 in core reset                  1.0 um
error_keep         ``spare_c16_nand3``  NAND2  no strobe of 0x020                                0.5 um
error_n            ``spare_c16_nand2``  NAND2  held error, inverted                              2.5 um
error_d            ``spare_c16_inv3``   INV    held error, 0 for 0x020                           2.0 um
read_n             ``spare_c16_nand0``  NAND2  no read strobe                                    1.3 um
read_low           ``spare_c16_nor1``   NOR2   read strobe, bits 6 and 7 zero                    1.6 um
read_hit_n         ``spare_c16_nand1``  NAND2  no read of 0x000 or 0x020                         0.6 um
frozen_bit5        ``spare_c16_nor0``   NOR2   bit 5 set and ``freeze`` 0                        1.1 um
data_old_n         ``spare_c16_inv1``   INV    held read data bit 0, inverted                    1.4 um
data_d             ``spare_c16_oai0``   OAI22  held read data bit 0 with ``ID`` bit 0 and        4.2 um
                                               ``freeze``
test_count_0_n     ``spare_c18_nand1``  NAND2  ``TEST_COUNT`` cut ``_10156_`` and NOT freeze     1.8 um
test_count_0       ``spare_c18_inv3``   INV    (2 gates)                                         5.8 um
test_count_1_n     ``spare_c15_nand3``  NAND2  ``TEST_COUNT`` cut ``net9475``                    0.7 um
test_count_1       ``spare_c15_inv2``   INV                                                      9.3 um
hit_count_2_n      ``spare_c8_nor0``    NOR2   ``HIT_COUNT`` cut ``net11314`` OR freeze          0.3 um
hit_count_2        ``spare_c8_inv0``    INV                                                      31.0 um
launch_count_3     ``spare_c10_nand1``  NAND2  ``LAUNCH_COUNT`` cut ``_02895_`` OR freeze        19.1 um
launch_count_4_n   ``spare_c10_nand3``  NAND2  ``LAUNCH_COUNT`` cut ``net9987``                  1.3 um
launch_count_4     ``spare_c10_inv0``   INV                                                      18.4 um
fill_count_5       ``spare_c10_nand0``  NAND2  ``FILL_COUNT`` cut ``net2420`` OR freeze          8.4 um
fill_count_6_n     ``spare_c12_nand2``  NAND2  ``FILL_COUNT`` cut ``net9442``                    3.1 um
fill_count_6       ``spare_c12_inv1``   INV                                                      43.9 um
fill_count_7_n     ``spare_c12_nand3``  NAND2  ``FILL_COUNT`` cut ``net9444``                    2.9 um
fill_count_7       ``spare_c12_inv2``   INV                                                      22.6 um
freeze_trunk1      ``spare_c12_buf0``   BUF    ``freeze`` (inverted) toward the feeder           64.9 um
freeze_trunk2      ``spare_c10_buf0``   BUF                                                      65.4 um
freeze_trunk3      ``spare_c8_buf0``    BUF                                                      0.4 um
freeze_local0      ``spare_c8_inv1``    INV    ``freeze`` beside the hit cut                     1.1 um
=================  ===================  =====  ================================================  ========

The distance is the largest from the spare to a pin that it drives.
``freeze_q_buffer`` sits by the register and drives the near gates and the
first buffer of the chain, which accounts for its 123 um. The layout
script's record of metal-5::

    mode   corner   setup before    setup after    hold before     hold after
    func   slow         100.5 ps        52.4 ps        29.4 ps        29.5 ps
    func   fast         263.7 ps       263.7 ps         9.3 ps         9.3 ps
    shift  slow         384.6 ps       384.5 ps        29.4 ps        29.5 ps
    shift  fast         619.5 ps       619.4 ps         9.3 ps         9.3 ps
    spares used                  41
    cells added, removed, moved, resized   0
    slew, load, fanout misses    0 before, 0 after
    router violations            0
    antenna violations           0

``make metal-layers`` compares the DEFs of the base and the change: no
component differs, and 79 nets changed (35 of them new). Routing changed
on M1 (74 nets), M2 (74), M3 (67), M4 (43), M5 (29), M6 (17) and M7 (10),
with their vias; M8 and M9 are untouched. Sign-off of metal-5::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS rtu_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76
    figures: setup_slack_ns=0.052412 hold_slack_ns=0.0069 power_mw=118.8

The equivalence check proved the next state of all 2,946 registers against
the synthesis of the patched sources. It pairs registers by function and
does not print its pairing, so the pairing of ``spare_c17_flop0`` with
``u_regs.count_freeze`` rests on the design of the patch and on that proof.
Coverage reached every line and branch, and the draw caught 28 of 30
mutants and 15 of 20 in control logic, the survivors of release 1.1. The
draw placed no mutant in the ``COUNT_FREEZE`` logic; the hand-made faults of
the verification notes stand in.
