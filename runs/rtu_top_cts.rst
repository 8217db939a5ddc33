=======================================
Top: scan, detailed placement and clock
=======================================

The top's flops are swapped for SDFH after the floorplan and stitched after
global placement (``flow/top/scan.tcl``). The ten flops of the reset and
bridge synchronizers stay plain and off the chains. The core_clk flops form
chains 16 to 18 and the apb_clk flops chain 19:

.. code-block:: text

   scan chain 16: 954 flops
   scan chain 17: 955 flops
   scan chain 18: 955 flops
   scan chain 19: 52 flops

Scan ports of the wrong clock
-----------------------------

The first placement with chains (top-place-2) reported a setup slack of
-2,204 ps, on ``scan_out[19]`` and on the SI pin of the first flop of chain 19.
The functional SDC gave every scan port a delay against core_clk, so both ends
of the APB chain became core_clk to apb_clk crossings under the 941 ps bound of
the bridge. The ports of chain 19 now count from apb_clk, and the ten-cycle
window applies to the core chains alone.

.. code-block:: text

   scan_out[19] (output)                -1058.82 1145.40 -2204.23 (VIOLATED)
   u_apb_bridge.paddr_port_reg[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  906.91 3055.34 -2148.44 (VIOLATED)

End caps under the SRAM column
------------------------------

Detailed placement of the first back-end run stopped with DPL-0033. The hard
blockage over the SRAM column also covers the row pieces west of the narrower
SRAMs (the tmax store and the triangle stores are narrower than the ray
store), and the tap step had put 1,852 end caps into them. The macro script
now starts every row beside the column east of the blockage, so the column
holds no row at all.

Clock tree and SRAM clocks
--------------------------

The SRAM clock pins (eight, with both clocks of the tmax store) are taken off
the clock net before the tree is built. After it, each SRAM gets a leaf buffer
of its own, of the same cell as the leaf of the nearest core flop and on the
same parent net (the first runs hung the pins on that leaf itself, which
sign-off found too slow, see ``rtu_top_signoff.rst``). The tree is built from
BUFx12, BUFx8 and BUFx4 with a skew bound of 25 ps and clock wires priced on
M5. The latency range that the tree builder prints starts at the tiles' clock
pins, whose own trees add 145 to 153 ps at the slow corner by their views, so
the spread is not skew between registers:

.. code-block:: text

   [INFO CTS-0901]  Latency 279.9 - 447.9 ps, skew 168.1 ps, largest slew at a register 32.6 ps, wire 6323 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 87.1 ps apart, over all ways and edges, derates included. That passes -max_skew.

The repair after the tree inserted 3,506 hold buffers on 1,073 endpoints, and
the repair at global route removed 3,031 buffers and added 2,385. The worst
hold misses before repair were at the SRAM inputs (-81.7 ps at
``u_tmax_store.u_macro/wdata_in[7]`` in the first run), which need 50 ps of
hold and get 20 ps more in the flow. The rest were the port registers, whose
inputs have a minimum delay of 0 ps from the mean clock arrival.

Figures
-------

Setup at the slow corner and hold at the fast corner, from the flow's reports
after each stage. The placement figures have ideal clocks, and the first row
is the run with the chain 19 ports on core_clk. Final figures are from the
flow's extraction, one session a corner. All rows after the first are from the
last build (top-final-4).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - placement, chain 19 on core_clk
     - -2,204
     - -4,353
     - +19.6
     - 0.0986
     - \-
   * - placement
     - +68.8
     - 0
     - +22.1
     - 0.0985
     - \-
   * - clock tree, after repair
     - +65.1
     - 0
     - +10.0 (both corners)
     - \-
     - \-
   * - global route, after repair
     - +44.6 (both corners)
     - 0
     - no violation
     - none over real tracks
     - \-
   * - final
     - +90.2
     - 0
     - +3.3
     - \-
     - 0

The worst placement path moves between runs among the 32-bit counters of
``u_regs`` (from +7.5 to +80.5 ps over the last three runs), and the repair
after the tree clears it. At global route 39 gcell edges exceed the router's
adjusted capacity by one track each, all with free tracks. Detailed routing
went from 4,549 violations to none in five iterations.

Insertion delay of top-final-6
------------------------------

Sign-off read the core clock's insertion delay at the slow corner as
414.8 ps on top-final-5 (clean-2, whose layout equals it) and 452.9 ps on
top-final-6 (clean-3), 38.0 ps more, while the skew fell from 21.7 to
15.8 ps. Both trees were built from the same synthesized netlist, tile views
and tree options. Only the floorplan change of top-final-6 lies between them (no rows
in the strip along the tile column and at the channels' mouths, narrow
rail-to-M7 via stacks, and the reserve on M2 and M3, which global routing
alone reads).

The tree balances the top's registers against the tiles' ``clk`` pins plus
the tile's own insertion delay, which its slow view gives as about 182 ps at
the 23 to 26 ps slew that both layouts deliver. The tiles' pins hang at
level 5 in both trees, with no padding buffer on the way, so every other
branch is padded to follow them. The cause of the rise is the trunk above
level 5. In top-final-6 the root buffer stands 14.6 um further north, and the
first branch buffer stands at mid-height beside the tile column with its two
children 183 um apart (130 um before), so the wire of the first three nets
grows from 254 to 400 um. The clock reaches the level-3 buffers 22 ps later,
the tiles' pins 29 ps later, and the top's registers 41 ps later. The other
11 ps lie in the balance between the two, because the registers settled
186.0 ps after the tiles' pins in top-final-6 and 174.7 ps after them in
top-final-5.

.. code-block:: text

   top-final-5, tree stage
   [WARNING CTS-0912] The tree of core_clk has a skew of 21.0 ps, and routing may add 22.7 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 233.1 - 421.9 ps, skew 188.8 ps, largest slew at a register 30.5 ps, wire 6092 um
   top-final-6, tree stage
   [WARNING CTS-0912] The tree of core_clk has a skew of 11.4 ps, and routing may add 24.7 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 253.4 - 437.9 ps, skew 184.4 ps, largest slew at a register 32.5 ps, wire 5769 um

   make clock-tree-top, top-final-5
   port clk at (0.042, 211.116) um, root BUFx12_ASAP7_75t_L clkbuf_0_clk at (37.530, 236.790) um, 63.2 um apart, port net 63.3 um
   tile       8  5/5.00/5  245.2/265.6/273.2  25.8
   make clock-tree-top, top-final-6
   port clk at (0.042, 211.116) um, root BUFx12_ASAP7_75t_L clkbuf_0_clk at (37.530, 251.370) um, 77.7 um apart, port net 77.9 um
   tile       8  5/5.00/5  290.7/294.9/298.9  22.8

The flops of the two placements lie 2.3 um apart at the median and 63 um at
most, because global placement ran on the changed floorplan. Trial rebuilds
of the tree alone, on copies of the placed databases, had traced the longer
trunk to the placement of the flops rather than to the rows or the grid as
such. Their table was removed because the script that made it was never
committed and its rows could not be regenerated, so no committed run now
separates those two causes.

The figures of both routed trees are below. The sign-off rows come from
each run's sign-off report. The rest come from ``make clock-tree-top`` on
sign-off's DEF and slow-corner parasitics of each layout, as late arrivals
from the ``clk`` port with the functional SDC's derates, so they read higher
than sign-off's insertion delay, and only their change is compared.

=============================================  ============  ============
figure                                         top-final-5   top-final-6
=============================================  ============  ============
sign-off insertion delay, core_clk, SS         414.8 ps      452.9 ps
sign-off skew, core_clk, SS                    21.7 ps       15.8 ps
sign-off insertion delay, apb_clk, SS          166.7 ps      138.4 ps
buffers built for clk, leaf buffers            232, 177      201, 162
path depth of the clk tree                     5 to 10       5 to 11
buffers in the routed tree, SRAM leaves too    239           208
routed wire of the tree                        6,479 um      6,349 um
root buffer from the ``clk`` port              63.2 um       77.7 um
wire of port, root and first branch nets       63, 57, 133   78, 81, 241
                                               um            um
arrival at the level-3 buffers, mean           100.2 ps      122.4 ps
arrival at the level-5 buffers, mean           218.2 ps      251.3 ps
arrival at the tiles' pins, mean               265.6 ps      294.9 ps
arrival at the top's 2,868 registers, mean     440.3 ps      480.9 ps
=============================================  ============  ============

The ``pclk`` tree lost a level (path depth 4 to 3), and its latency at the
tree stage fell by 31 ps, which accounts for the 28 ps fall at sign-off. The builder reported a skew of 11.4 ps for the new core tree
against 21.0 ps for the old one, and sign-off's skew fell with it, but the
cause of that was not examined. The specification sets no limit on the
insertion delay, and the port budgets count from the mean arrival, so the
flow was not changed. The integration notes take the figure from each
release's sign-off.
