=================
Tile: sign-off
=================

The first full sign-off of the routed tile (tile-final-3) failed three checks
on one cause. Extraction left eight nets without parasitics, and the power
run stopped on the SPEF:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 8 of 23367 loaded nets have no or partial parasitics (unrouted or open?):
         scan_in[0], scan_in[1], scan_out_buffered[0], scan_out_buffered[1], _03169_ and 3 more
   ERROR power        error run: the parasitics do not fit the layout (instance scan_in_buffer\[0\]:A not found)
   ERROR ir           (the same)

The nets were those of the four buffers that the scan script adds at the
chain ends. Their instance names held brackets (``scan_in_buffer[0]``), which
the SPEF reader took as a bus bit, so the pins on them were not found. The
buffers and their nets are now named ``scan_in_buffer_0`` and so on. Nothing
else changed, and the layout came out the same (tile-final-4).

The run also failed ``record``, because ``runs/signoff.csv`` had no row for
the tile. The second run was made with ``--record``. Its verdict was
SIGNOFF PASS, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - +30.9 / +203.8 / +263.0
     - +5,838 / +5,879 / +5,902
   * - hold slack SS / TT / FF (ps)
     - +13.6 / +11.2 / +9.5
     - +13.6 / +11.2 / +9.5
   * - clock latency SS / TT / FF (ps)
     - 157.0 / 113.5 / 88.8
     - same
   * - port registers from the mean, SS (ps)
     - 8.3 (limit 47.1)
     - 8.3 (limit 500)

The worst setup path runs inside FMA unit 0, from ``stage1_a[0]`` to
``stage2_low_product[35]``, and the worst hold path at FF is a scan path in
the operand buffer (``buf_xW_reg[21]`` QN to ``buf_tBy_reg[12]`` SI). The
clock skew figure is 19.1 ps and the largest clock slew at TT is 30.6 ps
(limit 60).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die / core
     - 97.362 x 62.640 um / 93.042 x 60.480 um
   * - cell area, utilization
     - 3,437 um2, 61.5%
   * - placed cells, flops
     - 21,605, 4,435
   * - wire length
     - 170,099 um on M2 to M6, none above
   * - router violations, DRC
     - 0, 0 (21,852 markers of rules that stock blocks break)
   * - power at TT, IR drop
     - 6.86 mW on the workload, 1.76 mV (0.25%, limit 1%)

The DRC deck ran on 36 of the die's 70 windows. The equivalence and RTL
checks compared the design with scan_en at 0 and left out scan_out, and 192
of the 13,505 compare points of the RTL check rest on random cycles rather
than a proof. The scan chains themselves are not traced by sign-off.
