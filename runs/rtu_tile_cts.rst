=======================================
Tile: scan enable and clock tree
=======================================

Timing-driven placement buffers every net that it finds too heavy, scan_en
too, although the functional mode holds it at 0. The placed tile of run
tile-place-3 had a tree of 106 nets behind the scan_en port, 13 levels deep,
of mixed buffers and inverters, with 563 loads on its largest net. From
tile-cts-1 on, the detailed
placement step takes that tree out and builds one from the loads' places
(``flow/tile/scan_enable.tcl``): a grid of 12 by 8 regions of the core, one
BUFx4 leaf for every 32 loads of a region, one BUFx8 for the leaves of each
column and one at the port. The tile has 4,501 scan_en loads (4,435 flops and
66 clock gates), which take 173 leaves. The buffers and their nets are
dont_touch, so that later repairs leave the tree alone.

The clock tree is built with BUFx12, BUFx8 and BUFx4 in LVT, with clock wires
priced on M5, and with a skew bound of 25 ps, under the 30 ps that sign-off
allows between a port register and the mean arrival. Timing is repaired after
the tree, at both corners, once the SDC has been read again with the tree
built, so that the port delays count from the mean clock arrival. The tree
builder reported this for the final run:

.. code-block:: text

   Clock net "clk" has 4435 sinks.
   Max level of the clock tree: 4.
   Leaf buffers 258

Hold repair after the tree added 1,522 buffers, almost all on the scan paths
from one flop's QN to the next one's SI, which are timed in both modes.

``checks/clock_tree_report.tcl`` measures the tree with one corner loaded,
from the built database and the tile's SDC. It failed as it should on the
placed database, whose clock port still drove 2,102 pins. The figures of the
final tree:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - mean (ps)
     - skew at flops (ps)
     - port registers from the mean (ps)
   * - slow
     - 167.9 to 182.2
     - 173.7
     - 14.3
     - 7.0
   * - fast
     - 93.0 to 103.9
     - 97.6
     - 10.8
     - 6.3

Slack after the repair, with estimated wires, per corner:

.. list-table::
   :header-rows: 1

   * - run
     - WNS slow (ps)
     - TNS slow (ps)
     - hold slow (ps)
     - hold fast (ps)
     - area (um2)
   * - tile-cts-1 (packed datapath)
     - +25.4
     - 0
     - +19.4
     - +10.0
     - 3,431
   * - tile-cts-3 (final)
     - +27.2
     - 0
     - +10.0
     - +8.0
     - 3,460

The clock gates are reached about 110 ps before the last flop, which shows in
the timer's setup skew of the gating checks. Those checks pass with the rest.
