=============================
Tile: first synthesis, size
=============================

The tile was first synthesized at the slow corner with two FMA units and the
45-cycle schedule (commit 5641b4f), and again with three units and the
44-cycle schedule (commit 785a79b), both with the same script and libraries.

========  ======  =====  ==========  ===========  ======
NUM_FMA   cells   flops  area (um2)  worst slack  SLVT
========  ======  =====  ==========  ===========  ======
2         13,475  3,634  2,159       +4.7 ps      8.6%
3         17,796  4,435  2,789       +3.4 ps      10.9%
========  ======  =====  ==========  ===========  ======

The plan sets the number of units to the value whose tile comes nearer the
estimate of 26,000 cells. Two units missed it by 12,500 cells and three by
8,200, so the design uses three. The third unit also raises the rate from
eight tests every 15 cycles to eight every 10 and shortens the schedule by a
cycle. The earliest two-unit run, with LVT cells alone, gave 14,768 cells.

The worst paths of the three-unit tile are inside the FMA units, from the
stage-1 operand registers into the split multiplier
(``u_fma_2.stage1_b[2]`` to ``stage2_low_product[32]``). None is outside the
units: the top-left flags have 62 ps and the compare register 43 ps.

Not checked at this run: the counts after scan, clock tree and repair, which
add cells.
