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
