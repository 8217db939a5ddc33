======================
Closure of both levels
======================

The layouts of tile-final-4 and top-final-4 passed sign-off with three weak
points: gcell edges over capacity before detailed routing at both levels, an
IR drop at the tmax store 0.3 mV under the top's limit, and +3.4 ps of hold
in flat timing at the fast corner. This record gives the cause and the fix of
each, the ECO stage that now follows detailed routing, and the figures
before and after. The runs were made stage by stage in one build. The
closing figures are those of tile-final-5 and top-final-6, which clean-3
rebuilt from a fresh clone.

Overflow in the tile
--------------------

Global route of tile-final-4 left 44 gcell edges one track over, all
horizontal and in two strips of the register columns: x = 20 to 24 um in
the operand buffer and x = 39 to 40 um among the pipeline's first stages.
The scan flop has M2 of its own over its whole width, so a column of flops
the full height of the core leaves only M4 and M6 for the east-west wires
that cross it.

The placement script showed two faults. The register blocks needed 116 um
of the 93 um core: the flags of the three units all fell into the middle
band, so that band set the width of every pipeline block. With no width
left for logic, the blocks of stages 1 and 2 overlapped and packed into a
wall of five abutting columns at x = 37.7 to 44.5 um. Second, the operand
buffer filled its columns in name order, which put the words that the units
write back (``buf_T``, ``buf_U`` and the like) in the westmost columns. Their
wires came from stage 5 at the east, crossed the whole buffer, and crossed
it again on the way to stage 1 and the output registers.

=======================================================  ========  =========
change (run)                                             overflow  setup at
                                                         (edges)   grt (ps)
=======================================================  ========  =========
tile-final-4                                             44        +13.8
pipeline bands balanced, 6.6 um to spare                 97        +15.6
operand buffer ordered by data flow                      48        \-
15% reserve on M4 to M6, 25% on M2 and M3                3         +14.1
global route without the critical nets' priority         0         +14.8
=======================================================  ========  =========

Balancing the bands removed the wall, but the strain moved into the operand
buffer, and ordering the buffer by data flow halved it. The platform keeps 25% of the tracks of every layer in
reserve for detailed routing. M4 to M6 carry no pin access in the tile, so
they now keep 15%, and M2 and M3 keep the platform's share. The last three
edges lay where nets routed with timing priority, held to their shortest
paths, crossed the power grid's via stacks at the M5 straps. Global route
without that priority routes them clean. Balancing the operand buffer's
bands too, which narrowed it from ten columns to eight, raised the overflow
to 81 and was dropped.

Overflow at the top
-------------------

Global route of top-final-4 left 39 edges over, all in the 13 um strip
between the feeder and the tiles' west edges. The first route had 7. Its
repair then added 13,823 buffers in 12,302 nets (RSZ-9972: 8,576 nets into or
over blocks that need sharper edges), and the overflow rose to 281, then
fell to 39 after the later repairs. These buffers are the layout tool's own
cures of crosstalk on inputs of hardened blocks, which no sign-off limit asks
for. With them off and the same layer reserves as the tile, the repair adds
no buffer at global route, the top's placed cells fall from 35,949 to
24,478, and the overflow falls to 2 edges.

The two that remained in top-final-5 lay one track over at x = 72.4 to
73.5 um, in the last gcell before a tile's west edge, at a tile's corner
beside the mouth of a channel. No cell stood in those gcells, but 356
buffers stood within 2 um of the tile column's west edge. The rows stopped
2 um short of each tile, yet in a channel they ran on past the column's
edge, so the last buffer of an operand tree was legalized into the mouth,
and its wire ran back along the tile's edge to the pin. A placement
blockage of half density over the 6 um of feeder beside each mouth moved the
overflow to other corners (3 edges), and global route without the critical
nets' priority left 2 edges and cost 40 ps of setup, so neither was kept.

The changes below were each judged at global route (overflow after the
repairs that follow the first route, setup by the flow's estimate).

=======================================================  ========  =========
change (run)                                             overflow  setup at
                                                         (edges)   grt (ps)
=======================================================  ========  =========
top-final-5                                              2         +105.5
no rows in the channels' mouths (top-grt-6)              1         \-
and M7 straps clear of the strip (top-grt-7, dropped)    5         +87.6
and rows 3 um from the tiles (top-grt-8, dropped)        4         +68.5
and 15% reserve on M2 and M3 (top-grt-9)                 1         +107.3
and rail-to-M7 via stacks two cuts wide (top-final-6)    0         +94.3
=======================================================  ========  =========

With the mouths' rows gone no cell stands within 2 um of the tile column,
and the remaining edge lay beside an M7 strap in the strip. Moving the M7
straps so that the strip lay between two of them put the overflow under the
straps inside the feeder, where gcells kept 3 to 6 vertical tracks of about
30. The via stacks from the rails to each strap were as wide as the strap,
and their pads on M3 and M5 closed every vertical track beneath it. Moving
the rows 1 um further from the tiles moved the overflow into the feeder as
well. The top's rows are 7.4% full (3,562 um2 of cells and taps in
48,306 um2 of rows), so M2 and M3 need no more reserve for pin access than
the layers above, and the top now keeps 15% on every layer. The stacks are
now two cuts wide, which gives back most of M3 and M5 under every strap
(the router's M3 and M5 resources grew by 6%). V5 has a single cut in every
stack in any case, and the stacks carry only the current of the top's own
cells. The first route of top-final-6 leaves 4 edges over (one of them
short of physical tracks), and the reroute after the timing repair, whose
guides detailed routing reads, ends with none. Detailed routing ends with
no violation, and sign-off gives +110.2 ps of setup, +7.5 ps of
hold at the fast corner (+5.6 ps in top-final-5) and the same IR drop,
1.31%. The top places 23,887 cells (24,478 before), 4,281 of them hold
buffers (5,080 before).

IR drop at the tmax store
-------------------------

The tmax store is 8.36 um wide and draws 14 mA, against 10 mA for the wider
triangle buffers. In top-final-4 one M7 strap of each net crossed it, which
an M7 offset set by hand had arranged, and its drop was 13.7 mV on VDD, 0.3 mV
under the 14 mV limit. Every SRAM now gets a grid of its own laid out from
its M4 supply stripes, and M8 runs at half pitch. The drops below were
estimated with sign-off's own analysis script and power figures of
top-final-4, run on the floorplan of each change (so without the standard
cells' current). The first line is sign-off's.

==================================================  ==========  ===========
grid                                                tmax store  triangle
                                                    VDD (mV)    buffer (mV)
==================================================  ==========  ===========
top-final-4, sign-off                               13.7        4.4
grid per SRAM, M5 at 2.16 um, M6 every 3rd stripe   16.3        2.9
and M8 at 5.4 um                                    14.1        2.4
and M5 at 1.08 um                                   11.1        2.1
and M6 every second stripe                          9.2         1.7
==================================================  ==========  ===========

Hold at the tile's scan inputs
------------------------------

Flat timing of top-final-4 found the worst hold at the fast corner on the
paths from the top's ``scan_in`` ports into a tile's first scan flop:
+3.4 ps at ``u_tile_7/in_sx_reg[7]/SI``, while the tile alone held +9.5 ps.
The data reached the tile's pin about 5 ps before the clock reached the
tile's port registers, and the tile assumed 20 ps after. Through the
operand bus the earliest bit arrived about 13 ps after that clock, also
under the 20 ps assumed, with +33.1 ps of flat hold. Through ``res_*`` flat
hold was +58.8 ps and through ``rst_sync`` +100.5 ps. The tile's minimum
budgets are now -10 ps on ``scan_in`` and 5 ps on ``op_*`` and ``rst_sync``.

ECO stage
---------

The ECO stage starts from each level's routed database, extracts it at the
slow and fast corners, and repairs in both modes at both corners with 5 ps
of setup margin and 8 ps of hold margin. In tile-final-5 and top-final-5 it
found nothing to repair and reported no change. In top-final-6 it resized 3
cells and rerouted 6 nets, which raised hold at the fast corner from +7.0 to
+8.3 ps by its own extraction (sign-off reads +7.5 ps). In an earlier build of the
top, with the tile's new budgets but before the tile's global route lost its
timing priority, it inserted 10 hold buffers, resized one cell and rerouted
22 nets, and raised fast-corner hold from +3.6 to +8.2 ps by its own
extraction, with no router violation.
