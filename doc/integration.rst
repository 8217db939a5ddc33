=============================
clarkia-RTU integration notes
=============================

``rtu_top`` is a hard macro in ASAP7 for the ray-tracing core of a GPU. The
traversal unit connects to its west edge and the hit-record unit to its
east edge. It contains eight copies of the hardened tile ``rtu_tile`` and
seven SRAM macros, and it needs two clocks, two resets, one supply pair and
the scan connections from the chip. The ports are defined in the clarkia-RTU
interface specification and the design in the clarkia-RTU specification.

The figures below come from the layouts of runs top-final-6 (commit
76302d6) and tile-final-5, which the top reads. Both passed their full
sign-off. Each table names its run.

Release 1.1 is the same macro with ``DEBUG.cull_disable`` added by an ECO
on the routed top-final-6 (run cull-1, clarkia-RTU specification, section
Release 1.1). Its outline, pins, ports, views' pins and clock tree are those
of 1.0, and the figures below hold for both releases except where a table or
paragraph gives 1.1 its own.

Outline and pins
================

Every signal pin lies on the outline. The west and east edges carry the
functional ports on M4, and the north and south edges carry the APB and scan
ports on M5. Each bus is contiguous and in bit order, with its lowest bit at
the lower coordinate. The supply pins are straps on M9 over the whole core.

.. include:: generated/rtu_top_pins.rst

Clocks and resets
=================

``clk`` is the core clock at 1.0625 GHz (941.176 ps) and enters on the west
edge. ``pclk`` is the APB clock at 100 MHz and enters on the north edge. The
two need no relation of frequency or phase. In the shift mode both run at
10 ns. ``pclk`` may stop while no APB access is in progress; the core does
not need it.

The insertion delay is the mean clock arrival at the top's own registers,
counted from the clock pin, as sign-off measures it with derates and
parasitics on the routed top-final-6. The chip's clock tree should take each
clock pin as a sink with this delay, so that the macro's registers are
clocked with the chip's.

=======  ==========  ==========  ==========  ===========  ==================
port     SDC clock   ``func``    ``shift``   uncertainty  insertion delay
                     period      period      setup, hold  SS, TT, FF (ps)
=======  ==========  ==========  ==========  ===========  ==================
clk      core_clk    941.176 ps  10 ns       28, 8 ps     452.9, 334.8, 267.4
pclk     apb_clk     10 ns       10 ns       28, 8 ps     138.4, 102.2, 81.1
=======  ==========  ==========  ==========  ===========  ==================

Release 1.1 (run cull-1) adds one sink to a leaf of the core clock tree. Its
insertion delays, measured by its own sign-off in the same way, are 452.9,
334.8 and 267.4 ps for ``clk`` and 138.5, 102.3 and 81.2 ps for ``pclk``
(SS, TT, FF), within 0.1 ps of 1.0's, and its skew is 15.8 ps.

The core clock tree of top-final-6 has a skew of 15.8 ps at the slow corner,
and no port register is clocked more than 10.3 ps from the mean. The top's
tree also drives the eight tiles' ``clk`` pins early enough that the tiles'
registers are clocked with the top's own.

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
may be asserted and released at any time and in either order, and are
synchronized inside the macro. Each must stay low for its minimum length,
which the clarkia-RTU specification derives in section Minimum lengths. A
shorter core reset can leave an APB access waiting, or perform an APB write
that the APB side ends with an error.

=========  ======  ==================================  ==========================
reset      domain  minimum low time                    timing at the pin
=========  ======  ==================================  ==========================
rst_n      clk     three ``pclk`` periods plus four    at most 941.176 ps to the
                   core cycles, rounded up to whole    first synchronizer flop,
                   core cycles (36 at the rated        no hold check
                   clocks, 33.9 ns)
presetn    pclk    30 ns (three ``pclk`` periods)      as for ``rst_n``
=========  ======  ==================================  ==========================

A core reset keeps the contents of the ray store, the triangle buffer and
the tmax store, but clears every tmax update, so each slot falls back to the
launch tmax of its ray. Tests in flight when ``rst_n`` is asserted are
aborted without a record, and the scoreboard of the traversal unit must be
cleared with the same reset. After power-up the memories hold no defined
data, so every slot must be launched and every index filled before it is
tested.

The valid inputs can stay high across a reset. The ready outputs are 0
while the logic behind them is in reset, so no transfer is taken and lost.

Port budgets
============

The macro is closed against the budgets of the clarkia-RTU interface
specification, section Top ports. A budget is the part of the period that
the chip uses outside the macro. It is counted from the mean clock arrival
at the top's registers, which follows the edge at the clock pin by the
insertion delay above. An input may arrive as late as its budget after that reference, and
the macro delivers each output at least its budget before the next
reference edge. Every minimum is 0 ps, so inputs may change from 0 ps after
the reference and outputs hold their previous value until 0 ps after it.
The ready outputs and ``hit_valid`` pass one AND gate after their port
registers, which the timing views include.

==============================================  ====  ========  ========  =====
ports                                           dir   clock     budget    share
==============================================  ====  ========  ========  =====
``ray_*``, ``tri_*``, ``req_*`` inputs          in    core_clk  380 ps    40.4%
``ray_ready``, ``tri_ready``, ``req_ready``     out   core_clk  380 ps    40.4%
``tmax_*``                                      in    core_clk  470 ps    49.9%
``hit_*``                                       out   core_clk  470 ps    49.9%
``psel``, ``penable``, ``pwrite``, ``paddr``,   in    apb_clk   4,000 ps  40.0%
``pwdata``
``prdata``, ``pready``, ``pslverr``             out   apb_clk   4,000 ps  40.0%
``scan_in[18:0]``, ``scan_out[18:0]``           both  core_clk  2,000 ps  20.0%
``scan_in[19]``, ``scan_out[19]``               both  apb_clk   2,000 ps  20.0%
==============================================  ====  ========  ========  =====

The share is of the ``func`` period, and for the scan ports of the 10 ns
shift period. In ``func`` the scan ports are given ten core cycles, because
``scan_en`` at 0 keeps ``scan_in`` away from every functional register.
``scan_en`` is held constant in each mode and is not timed as a signal (see
Scan).

On top-final-6 the worst setup slack at the slow corner is 110.7 ps on an
input path (``tri_valid``) and 173.7 ps on an output path (``hit_valid``).
At the fast corner the worst hold slack is 7.5 ps on an input path
(``tri_v1_y[11]``) and 42.7 ps on an output path (``prdata[8]``).

The constraints assume the neighbours below at every port. The delivered
Liberty views give every arc from the ``clk`` and ``pclk`` pins, so the chip
times its real drivers and loads with them, and its tree only has to deliver
the two clocks to those pins.

==================  ================================  ====================
item                assumed                           ports
==================  ================================  ====================
driver              ``BUFx4_ASAP7_75t_L``, pin Y      every input, ``clk``
                                                      and ``pclk`` included
load                4 fF                              every output
on-chip variation   5% early and late on cells and    every path
                    nets, 10% on the SRAMs' cells
==================  ================================  ====================

Fixed latency and the scoreboard
================================

Every accepted test returns one record exactly 53 clock edges after the edge
that accepted it. The latency does not depend on the data, the tile, the
other traffic or the APB, so the traversal unit can track outstanding tests
by slot and cycle alone. Records leave in the order of acceptance, at most
one in a cycle, and the record port cannot be stalled. The receiver must
take a record in every cycle in which ``hit_valid`` is 1.

Requests are accepted in eight of every 10 cycles, which is the unit's
throughput. ``req_ready`` does not depend on ``req_valid``, and a request
presented to an idle port waits at most one cycle. Clearing ``CTRL.enable``
stops acceptance without losing the records of tests already accepted.

Relaunch rule
=============

The tmax update port carries a slot number but no ray tag. An update
applies to whichever ray holds the slot when the update is written. The
last update for a ray must therefore be sent before its slot is launched
again. An update is sent after the record that caused it, so the traversal
unit must not relaunch a slot until the hit-record unit has sent every
update for the ray's records. A late update clips the new ray
in that slot, as stated in the clarkia-RTU interface specification, section
Ordering and hazards.

Power
=====

Supply and grid
---------------

The supply pins ``VDD`` and ``VSS`` of ``rtu_top`` are the M9 straps listed
under Supply pins above. The tiles' supply pins on M6 and the SRAMs' on M4
are connected inside the macro and are not seen at the top. The chip's grid
must connect to every M9 strap from above, with V9 vias from its straps on
Pad, the kit's only layer over M9. Each SRAM has a grid of its own on M5
and M6, laid out from its supply pins, which are M4 stripes across the
macro's width. Each such grid reaches far enough past its macro that its M6
straps cross an M7 strap of each net. The macro's own grid is laid out as
follows.

=====  ==========================================  =============================
layer  top-final-6                                 inside each tile
=====  ==========================================  =============================
M1     rails on every row                          rails on every row
M2     rails over the M1 rails                     rails over the M1 rails
M4     the SRAMs' supply pins                      \-
M5     straps of both nets over each SRAM,         straps
       0.12 um wide, 1.08 um pitch
M6     straps over every second supply stripe of   straps and the supply pins
       each SRAM, 0.288 um wide
M7     vertical straps 0.544 um wide, 10.8 um      \-
       pitch, over the whole core
M8     horizontal straps 1.6 um wide, 5.4 um       \-
       pitch
M9     vertical straps, the supply pins            \-
=====  ==========================================  =============================

The via stacks from the top's M2 rails up to its M7 straps are two cuts
wide, narrower than the strap, so that M3 and M5 keep their vertical tracks
under each strap.

Routing layers
--------------

The macro's signals are routed on M2 to M7, and the tiles' on M2 to M6. No
signal wire of either level lies on M1, M8 or M9. The chip must not route
over the macro on M1 to M7. M8 and M9 carry only the supply mesh, but the
macro's parasitics and timing views include no chip wires over it.

=====  ======================  ========================
layer  top-final-6 (um)        one tile, tile-final-5
                               (um)
=====  ======================  ========================
M2     27,208                  25,399
M3     189,041                 40,615
M4     92,787                  44,050
M5     227,590                 28,718
M6     43,919                  26,607
M7     124,671                 0
=====  ======================  ========================

Static IR drop
--------------

The clarkia-RTU specification, section Power grid, budgets 3% of the supply
(21 mV at 0.7 V) for the macro's own static drop: 1% inside each tile from
its M6 pins, and 2% in the top's grid from the M9 pins to the cells and the
tiles' and SRAMs' pins. The two add, because a tile's cells sit behind the
top's grid. Sign-off feeds the top's analysis through every M9 strap along
its whole length at the ideal supply, so the drop up to and along the
straps belongs to the chip. The chip's grid may therefore use the chip's own
static budget less the macro's 3%. The top's drop is 4.8 mV under its limit,
but that margin rests on the SRAMs' estimated power, so it is not passed to
the chip.

===========  ============  ====================  ====================  =============
part         limit         VDD                   VSS                   run
===========  ============  ====================  ====================  =============
top's grid   2% (14 mV)    1.312% (9.19 mV)      1.283% (8.98 mV)      top-final-6
each tile    1% (7 mV)     0.286% (2.00 mV)      0.372% (2.61 mV)      tile-final-5
chip's grid  chip budget   not analysed          not analysed          \-
             less 3%
===========  ============  ====================  ====================  =============

The worst point of the top is at the tmax store (``u_tmax_store.u_macro``),
and its drop rests on the SRAM power below.

Power and the SRAMs
-------------------

The top's analysis uses the workload run at the typical corner, 119.2 mW in
all on top-final-6, which is an average current of 170 mA at 0.7 V. The
activity comes from a run without cell delays, so glitch power is left out.
Each tile counts with the 7.01 mW of its own workload run (tile-final-5).

The SRAMs' Liberty views are typical only, and their power is an estimate.
Sign-off counts the power that the Liberty view gives at the workload's
activity and adds the 4 mW for each SRAM macro that the top's sign-off
limits set in their power settings.

==================  ====================  =========  =====  =======
macro               instances             Liberty    added  counted
                                          (mW)       (mW)   (mW)
==================  ====================  =========  =====  =======
fakeram7_64x256     ``u_ray_store``       3.02       4.0    7.02
fakeregfile_64x64   ``u_tmax_store``      5.84       4.0    9.84
fakeram_256x64      ``u_tri_store_0`` to  3.00 each  4.0    7.00
                    ``u_tri_store_4``                each   each
all seven SRAMs                           23.85      28.0   51.85
==================  ====================  =========  =====  =======

The rest of the 119.2 mW is 56.08 mW in the eight tiles and 11.27 mW in the
top's own cells.

Scan
====

Chains
------

``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]`` are on the south edge,
and chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 2k + j (k = 0 to 7, j = 0 or 1) is chain j of ``u_tile_k`` and runs
from the port to the tile's pin with no register of the top. Chains 16 to 18
hold the top's own core clock flops, and chain 19 its APB clock flops. The
lengths below are traced from the netlist of the routed top-final-6 with the
tiles of tile-final-5, and the scan shift check on the same netlists passed
every chain. A bit shifted in at ``scan_in`` comes out at ``scan_out`` after
exactly the chain's length in shifts, complemented where the table says
inverted, because the kit's scan flop has an inverted output only.

==============  =====  =====  ========================  ==========
chains          clock  flops  content                   at output
==============  =====  =====  ========================  ==========
0, 2, ... 14    clk    2,217  chain 0 of each tile      inverted
1, 3, ... 15    clk    2,218  chain 1 of each tile      true
16              clk    954    top, core clock domain    true
17              clk    955    top, core clock domain    inverted
18              clk    955    top, core clock domain    inverted
19              pclk   52     top, APB clock domain     true
==============  =====  =====  ========================  ==========

In release 1.1 the new register ``u_regs.debug_cull_disable`` is flop 447
of chain 16, which then holds 955 flops and comes out inverted at
``scan_out[16]``. Every other chain is as in the table.

The top's ten synchronizer flops (two for each reset and two for each level
of the APB handshake) are plain flops off the chains, and pattern generation
must treat them as non-scan cells. The SRAMs have no test access of their
own.

The chains are inserted in the layout. In RTL simulation ``scan_out`` is 0
and ``scan_in`` is ignored, so patterns must be generated and simulated on
the delivered netlist.

Shift and capture
-----------------

There is no test mode pin. ``scan_en`` at 1 selects the scan input of every
scan flop and enables every clock gate through its test enable, and it must
be 0 in functional operation. The shift mode times both clocks at 10 ns with
the uncertainties above and the scan port budgets of the Port budgets table.
Capture uses the functional clock and is timed in ``func``.

1. Hold ``rst_n`` and ``presetn`` high, so the synchronizers leave reset
   within two edges and capture is not a reset. The shift itself does not
   depend on them.
2. With both clocks stopped, set ``scan_en`` to 1.
3. Apply 2,218 pulses of ``clk`` and ``pclk`` at 10 ns, the length of the
   longest chain. Each ``scan_in`` bit must arrive at most 2 ns after the
   clock reference of its chain's clock (see Port budgets), and each
   ``scan_out`` bit is valid from 2 ns before the next reference edge until
   that edge.
4. With both clocks stopped, set ``scan_en`` to 0, apply the capture pulses
   on the functional clocks, stop them and set ``scan_en`` to 1 again.
5. Shift the response out while the next pattern is shifted in.

Neither mode times a change of ``scan_en``. ``make scan-enable-arrival``
times it flat, the top with the eight tiles, on sign-off's netlists and
slow-corner parasitics of both levels. ``scan_en`` is launched at a rising
edge of ``clk`` at the port through the assumed ``BUFx4_ASAP7_75t_L``
driver, and both clocks are propagated. The target reports the earliest and
latest arrival at the scan enable pins (``SE``) of the scan flops and clock
gates of each level, and the clock at the cells of those two pins. It
applies no derate and no clock uncertainty and times only the slow corner.
It fails when a file cannot be read, when a level has no scan enable pin, or
when a scan enable pin is not reached from the port. The figures below come
from the layouts of clean-3 (top-final-6 with tile-final-5).

=====  ======  =========  ==================  ========  ===================
level  pins    earliest   clock at that cell  latest    clock at that cell
=====  ======  =========  ==================  ========  ===================
top    2,916   0.234 ns   0.422 ns            0.720 ns  0.114 ns (``pclk``)
tiles  36,008  0.241 ns   0.415 ns            0.872 ns  0.342 ns (clock gate)
=====  ======  =========  ==================  ========  ===================

The earliest pins see a change before the clock reaches their cells, and the
latest 0.87 ns after the port. A change of ``scan_en`` must therefore lie
1 ns or more from every rising edge of either clock at the pins.

The registers that drive the SRAMs' enables shift like any other, so a
shift can write the SRAMs. Their contents are undefined after scan, and
both resets and a new launch of every slot and fill of every index are
needed before functional use.

Figures that rest on the SRAM views
===================================

The SRAMs are the kit's ``fakeram`` and ``fakeregfile`` macros, which have
an abstract layout and a timing view at the typical corner only. The
figures below rest on those views and are estimates.

* Setup and hold slack on every path into or out of an SRAM, timed at the
  slow and fast corners from the typical view with a 10% derate on the
  SRAMs' cells in place of 5%.
* The power of the SRAMs, and with it the macro's total power and supply
  current.
* The top's static IR drop, whose worst point is at the tmax store, and the
  4.8 mV left under its limit.

DRC and LVS take the SRAMs as black boxes with their LEF pins, so nothing
inside their outlines is checked.

Delivered views
===============

``make handoff`` builds the views below for each level from its final
database, after the ECO stage, into ``build/handoff/rtu_top`` and
``build/handoff/rtu_tile``, each with a listing of its files, their
checksums, the commit and the run. Each view is read back in the same
target: the LEF and Liberty under a wrapper that instantiates the macro,
the netlists and SPEF by the timer at each corner in both modes, and the GDS
against the DEF's masters and the cells of the kit and the tile. A view that
cannot be read fails the target.

==============  =============================================================
view            content
==============  =============================================================
GDS             layout of ``rtu_top`` with the eight tiles merged, and of
                ``rtu_tile``
LEF             abstract of ``rtu_top`` and of ``rtu_tile``
Liberty         timing views at the slow, typical and fast corners, each
                written in a session with that corner alone
netlist         Verilog netlists of both levels, with and without the
                physical-only cells (fill, decap, taps)
SPEF            parasitics of both levels from the layout tool's extraction,
                one file per corner; the files are identical, because the
                kit gives one set of extraction rules
SDC             constraints of each level for the ``func`` and ``shift``
                modes
==============  =============================================================

The views of run clean-3 (commit 76302d6) built and read back at both
levels. There the top's Liberty views, compared with flat timing of the
top's netlist and SPEF at every port, are pessimistic by up to 13.3 ps on a
hold check at the slow corner and 7.7 ps at the fast corner (both on
``tri_v0_x[12]``), and by up to 6.9 ps on a setup check. They are optimistic
by at most 0.9 ps (earliest clock to output of ``scan_out[13]``) and 0.3 ps
on a setup check. The tile's views are within 0.3 ps of flat timing.

The hand-off SPEF is the layout tool's extraction, and it reads more wire
capacitance than sign-off's extraction of the same layout. ``make handoff``
compares the two at each level, in total and net by net, and writes the
comparison beside the views (``make handoff-spef`` repeats it on a built
hand-off). It reads sign-off's slow-corner SPEF under ``build/signoff``, so
the sign-off of the same layout must have run first, and it fails when
either file cannot be read in full or the two do not share their nets. A
net's total includes its coupling capacitance. The figures below are from
the hand-off and the sign-off of clean-3.

=================================  ==========  ==========
figure                             rtu_tile    rtu_top
=================================  ==========  ==========
hand-off SPEF                      31.3 pF     135.8 pF
sign-off extraction                28.6 pF     130.7 pF
excess in total                    +9.3%       +3.9%
excess on the median net           +14.5%      +8.8%
nets read higher                   96.6%       92.2%
excess on nets under 0.5 fF        +21.5%      +18.8%
excess on nets of 10 fF or more    +4.0%       +2.9%
=================================  ==========  ==========

The excess falls as nets grow, and most of the top's capacitance lies in
nets of 10 fF or more, so the top's total excess is the smaller.

The views are built by the repository's Makefile from its own sources. The
pin tables above are written from the abstract LEF by ``doc/pin_tables.py``
and are refreshed with each layout.

GDS
---

Each cell is defined once in the GDS of either level, and a cell that the
kit's cell library or the tile's GDS also defines holds exactly that
definition. The GDS can therefore be merged with those files by cell name.

The flow's merge adds the content of a cell to any cell of the same name
that is already loaded. In the top's GDS of release 1.0 it drew the tile's
151 library cells and five of its vias twice, once from the tile's GDS and
once from the library or from the top's own vias. The final stage of each
level cuts every such cell back to its definition in the kit's or the
tile's GDS. It stops the build when a cell holds a shape or instance that
its definition lacks, because that is a different cell under the same name.

The read-back of ``make handoff`` fails a GDS in which a structure name
occurs twice, or in which a cell differs from the kit's or the tile's cell
of the same name, repeated shapes included. ``make test`` builds such files
and sees the check fail on them.

Views of release 1.1
--------------------

The top of release 1.1 keeps the module name ``rtu_top``, so its views have
the same file names as those of 1.0 and are placed in a folder of their own,
``build/handoff/rtu_top_cull``. ``make handoff`` builds them from
``build/rtu_top_cull/final.odb`` after the views of 1.0 (target
``handoff-cull``) and reads them back in the same way. They must then equal
the views of 1.0 in everything that the integrator places and wires to:

* the abstract LEF, statement by statement: outline, class, obstructions,
  and every pin's direction, use, layers and shapes, with the pins in the
  order of the file
* the pins and buses of the Liberty view at each corner, with their
  directions and bus types, in order
* the ports of the netlist, in order, with their directions and widths

Numbers are compared by value, and comment lines are ignored. Any difference
fails the target (``flow/handoff/compare_views.py``), so the pin tables and
the placement of the macro stay those of 1.0. Timing, parasitics, the
netlists' cells and the GDS differ by the ECO and are read back, not
compared. ``tests/test_compare_views.py`` shows the comparison failing on a
moved pin, a pin on another layer, a changed outline, a changed pin order
and a changed pin direction.

The 1.125 GHz grade
===================

The 1.125 GHz grade (clarkia-RTU specification, section Speed grade
1.125 GHz) is a second layout of the same macro for ``clk`` at 888.889 ps.
It has the function, outline, pins, pin order, ports and SRAM and tile
places of release 1.0, and the register map of release 1.1 (``ID``
0x52545502, ``DEBUG``), so the chip's floorplan, routing and driver take it
unchanged. Its views are named ``rtu_top`` and ``rtu_tile`` as those of 1.0
and are placed in folders of their own, ``build/handoff/rtu_top_fast`` and
``build/handoff/rtu_tile_fast``. ``make handoff`` builds them after the
views of 1.0 (targets ``handoff-tile-fast`` and ``handoff-top-fast``), reads
them back, and compares their abstract, Liberty pins and netlist ports with
those of 1.0 as for release 1.1.

What differs for the chip:

* The timing views are those of the fast layouts. A chip on the faster clock
  balances its tree to the insertion delays below, which are shorter than
  those of 1.0.
* ``rst_n`` must stay low for 38 core clock cycles (33.8 ns) at 888.889 ps,
  against 36 cycles at 941.176 ps. ``presetn`` keeps its 30 ns.
* The port budgets are the same times as in 1.0, so their shares of the
  ``func`` period grow: 380 ps is 42.8% and 470 ps 52.9% of 888.889 ps.
  The scan ports and the APB keep their budgets at 10 ns.
* The bound of ``rst_n`` and ``presetn`` to the first synchronizer flop is
  888.889 ps.

The insertion delays are measured as in section Clocks and resets, by the
sign-off of each grade with derates and parasitics on the routed top (runs
top-final-6 and top-fast-5, both reproduced by clean run clean-7).

=======  ========  ===================  ===================  ===========
port     grade     insertion delay SS,  port register most   limit at SS
                   TT, FF (ps)          off the mean, SS
=======  ========  ===================  ===================  ===========
clk      1.0625    452.9, 334.8, 267.4  10.3 ps              \-
clk      1.125     445.3, 334.4, 270.4  26.2 ps              452.9 ps
pclk     1.0625    138.4, 102.2, 81.1   1.9 ps               \-
pclk     1.125     110.0, 81.2, 64.4    1.3 ps               \-
=======  ========  ===================  ===================  ===========

The fast top's insertion delay at the slow corner must not exceed that of
1.0, so that a chip's tree built for 1.0 has room for the faster grade.
It is 7.6 ps shorter at the slow corner and 0.4 ps at the typical one, and
3.0 ps longer at the fast corner, where no limit is set. The layout of
top-fast-4, on the fast tile before its placement padding, had 426.6 ps at
the slow corner; the cause of the rise with the new tile views was not
examined.

Release 1.3
===========

Release 1.3 (clarkia-RTU specification, section Release 1.3) is the base
``rtu_top_spare`` on the spare tile ``rtu_tile_spare``, and ``rtu_top_metal``,
which adds ``COUNT_FREEZE`` and ``ID`` 0x52545503 to that base in metal and
via layers only. Both tops have the outline, pins, pin order, ports and
SRAM and tile places of release 1.0, and ``rtu_top_metal`` has every cell
of the base at its place. Their views are named ``rtu_tile`` and ``rtu_top``
as those of 1.0, in the folders ``build/handoff/rtu_tile_spare``,
``build/handoff/rtu_top_spare`` and ``build/handoff/rtu_top_metal``, and
``make handoff`` compares their abstract, Liberty pins and netlist ports
with those of 1.0 (targets ``handoff-tile-spare``, ``handoff-top-spare``
and ``handoff-metal``). A chip built for 1.0 takes either top in the same
place with the same wiring; the driver sees ``COUNT_FREEZE`` only on
``rtu_top_metal``.

Clocks and port arrivals
------------------------

The insertion delays are measured as in section Clocks and resets, by the
sign-off of each top on its routed layout (top-final-6, top-spare-2 and
metal-5). The metal-only change keeps the base's clock tree, so
``rtu_top_metal`` has the base's delays within 0.1 ps.

=======  ===================  ===================  ===================  ==========
port     1.0, SS, TT, FF      spare base and       port register most   1.0
         (ps)                 metal change (ps)    off the mean, SS     base
=======  ===================  ===================  ===================  ==========
clk      452.9, 334.8, 267.4  403.7, 299.9, 240.3  19.2 ps              10.3 ps
pclk     138.4, 102.2, 81.1   136.3, 100.1, 78.9   1.3 ps               1.9 ps
=======  ===================  ===================  ===================  ==========

Neither clock's insertion delay rises. The spare top's core tree has 176
buffers in 9 levels where that of 1.0 has 208 in 11 (``make clock-tree-top
CHECK_TOP=rtu_top_spare``), and its flops are clocked 416.5 to 449.4 ps
after the pin against 474.8 to 491.0 ps. A chip's tree built for 1.0
therefore reaches the spare tops 49.2 ps early at the slow corner and has
to be balanced to these figures. The spare tile's own tree is 5.2 ps
shorter at the slow corner than that of 1.0 (mean 177.7 against 182.9 ps)
and 4.8 ps at the fast corner.

``make tile-port-arrival CHECK_TOP=rtu_top_spare`` gives, from the mean
clock arrival at the tiles' registers (432.5 ps at SS, 258.6 ps at FF):

=============  ==========================  ==========================
tile ports     spare base                  release 1.0
=============  ==========================  ==========================
``op_*``       latest 591.1 ps, earliest   latest 595 ps, earliest
               5.0 ps at FF                about 13 ps at FF
``rst_sync``   latest 349.1 ps             \-
``res_*``      buffers switch at most      \-
               165.6 ps after the clock,
               305.8 ps of setup slack
               beyond the pins
=============  ==========================  ==========================

The earliest operand bit reaches a tile 5.0 ps after its registers' mean
clock at the fast corner, which is the tile's minimum budget for
``op_*`` (5 ps). Flat timing with the eight tiles meets hold on those paths
(+6.8 ps at the fast corner), so the tile's own sign-off and the top's
agree, with no margin to spare in the budget.

Spare cells
-----------

The spares are internal. Their clusters sit inside the standard-cell
rows, so no blockage, pin or obstruction of the abstract changes. Each spare
flop is a scan flop of its domain's chains: the tile's two chains hold 2,221
flops each, seven of them spares in all, and the top's chains 16 to 18 hold 962,
962 and 963 and chain 19 holds 54, two of them the bridge's ``pclk``
spares. The chain lengths are in the scan shift check; a tester's patterns
for 1.0 need the new lengths. The spare gates add leakage only; the sign-off
workload gives 118.92 mW for the spare top against 119.20 mW for 1.0.

The spare top's hold repair added 5,328 buffers where 1.0's added 4,281,
most of them in front of flops and other logic; the layout record gives the
split, and the cause was not examined beyond the spare flops' clock
branches (section Spare cells of the specification).

Release 1.4
===========

Release 1.4 (clarkia-RTU specification, section Release 1.4) is
``rtu_top_compact``, a hard macro of another outline with the function of
``rtu_top_metal`` (``ID`` 0x52545503, ``COUNT_FREEZE``) and the ports of
release 1.0. Its views are named ``rtu_top``, in the folder
``build/handoff/rtu_top_compact`` (``make handoff-compact``), and the hand-off
compares their netlist ports, Liberty pins, and the abstract's pin names,
directions, edges and order along each edge with those of 1.0. The figures
below are from the sign-off and own checks of run compact-mend-3, the layout
of compact-22 with the APB ready mend made in metal, which the clean run
clean-11 of release 1.4 rebuilt byte for byte with the same figures.

=============================  ==========================  ==========================
figure                         ``rtu_top_compact``         ``rtu_top_spare`` (1.3)
=============================  ==========================  ==========================
die                            306.342 x 305.640 um,       196.938 x 596.970 um,
                               93,630 um2                  117,566 um2
cells, taps and macros over    71.9%                       50.4% (1.0: 50.2%)
the core
setup at SS, hold at FF        +89.0 ps, +9.9 ps           +105.0 ps, +6.8 ps
power (sign-off workload)      120.05 mW                   118.92 mW
static IR drop                 1.31%                       1.31%
placed cells                   31,228                      24,914
hold buffers                   8,147                       5,328
=============================  ==========================  ==========================

The hold buffers lead to the SRAMs' inputs (3,889, against 3,038 in 1.3),
flops, scan links and the hit record's output ports; the specification,
section Release 1.4, gives the causes of their rise. The utilization comes
from ``make top-utilization``. The same power flows in
80% of the area through the grid of release 1.0,
whose layers, pitches and grids over the SRAMs are unchanged, and the drop
stays at 1.31%.

A chip takes the compact top in place of a top of 1.0 to 1.3 with a new
floorplan: its outline and the place of every pin differ, while the ports,
their edges and their order along each edge do not, so the wiring of each
neighbour keeps its order but not its pitch. The traversal unit's buses reach
the west pins over about 300 um instead of about 590 um, and the hit-record
unit finds the east pins centred about 152.8 um above the macro's lower edge.
The chip's clock tree must be balanced to the compact top's insertion delay,
and a tester's scan patterns need its chain lengths. The register map, the
driver's view and the interface timing are those of release 1.3, except at
an APB reset. There a response is presented only to an access whose access
phase the master holds when the response is loaded, and ``pready`` is 0 from
just after the second ``pclk`` edge that samples ``presetn`` low until the
APB side leaves its reset, so an access that the master begins at or after
the first edge that samples ``presetn`` low is taken after the reset
(clarkia-RTU interface specification, section Ordering and hazards).

Pins
----

The west and east edges carry the functional ports on M4 at 0.48 um, the
north and south edges the APB and scan ports on M5. The west pins span the
whole edge less 5 um at each end, and the east pins are centred on the middle
channel between the rows of tiles (y 152.8 um).

.. include:: generated/rtu_top_compact_pins.rst

Clocks and port arrivals
------------------------

The insertion delays come from the sign-off of compact-22, which the mend in
metal leaves unchanged (clean-11 gives the same), and the tree from
``make clock-tree-top CHECK_TOP=rtu_top_compact``.

=======  ===================  ===================  =======================
port     compact, SS, TT, FF  spare base of 1.3,   port register most off
         (ps)                 SS, TT, FF (ps)      the mean, SS
=======  ===================  ===================  =======================
clk      383.5, 286.4, 230.0  403.7, 299.9, 240.3  18.8 ps
pclk     127.3, 93.2, 73.4    136.3, 100.1, 78.9   \-
=======  ===================  ===================  =======================

The core tree has 176 buffers in 9 levels, as in 1.3. Its flops are clocked
387.4 to 417.8 ps after the pin (1.3: 416.5 to 449.4 ps), and the eight tile
clock pins, all in the centre channel, 233.2 to 244.0 ps after it (1.3: 265.8
to 302.2 ps). A chip's tree built for 1.3 reaches the compact top 20.2 ps
early at the slow corner and must be balanced to these figures.

``make tile-port-arrival CHECK_TOP=rtu_top_compact ARRIVAL_EARLIEST=5``
gives, from the mean clock arrival at the tiles' registers:

=============  ==========================  ==========================
tile ports     compact top                 spare base of 1.3
=============  ==========================  ==========================
``op_*``       latest 578.1 ps at SS,      latest 591.1 ps at SS,
               earliest 30.0 ps at FF      earliest 5.0 ps at FF
``rst_sync``   latest 286.4 ps at SS       latest 349.1 ps at SS
``res_*``      buffers switch at most      buffers switch at most
               161.1 ps after the clock    165.6 ps after the clock
               at SS, 318.7 ps of setup    at SS, 305.8 ps of setup
               slack beyond the pins       slack beyond the pins
=============  ==========================  ==========================

Every operand pin of every tile sees its earliest bit at least 30.0 ps after
the tiles' mean clock at FF (``op_start`` of ``u_tile_6``; the shared bits
arrive later), against the 5 ps that the tile alone assumes, so the tile's own
sign-off covers these pins with 25 ps to spare. The taps put a buffer and at
least one channel of wire between every register and every tile pin.
