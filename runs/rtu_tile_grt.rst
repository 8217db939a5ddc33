====================================
Tile: global route across the buffer
====================================

The first run past placement (tile-grt-1) built the clock tree with +25.4 ps of
setup slack at the slow corner, but global routing stopped with congestion.
The router's final report gave a total congestion of 3,877, all on the
horizontal layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              126521         37927           29.98%             8 /  0 / 920
   M4              157770         87716           55.60%             7 /  0 / 1553
   M6               94648         54405           57.48%             4 /  0 / 1377
   Total           737377        314996           42.72%            19 /  2 / 3877

Every congested region lay between x = 18 um and x = 21 um, inside the block
of operand buffer registers. The placement script had packed its 1,643 flops
wall to wall in columns from x = 11.6 um to 23.7 um, and a count of cell area
in 4 um strips of the placed tile showed 101% between x = 12 um and 20 um,
all of it flops. The buffer's write muxes and read muxes had to sit outside
the block, so every wire to and from them crossed it, on the layers that the
flops' own pins and the M6 straps already used. The port and stage-1 blocks
were at 91%, the rest of the core between 30% and 60%.

The placement script now sets the datapath columns a fixed pitch apart, so
that the placer can put logic between them. The pitch was judged at global
route. 1.5 flop widths left 355 gcell edges over the router's adjusted
capacity (0.75 of the tracks) after repair. Two flop widths left 44, none of
them over their real tracks, and the tightest area moved out of the buffer
into stage 2. Detailed routing of that run ended with no violation after five
iterations, and setup slack after the clock tree stayed within 2 ps of the
packed run's.

.. list-table::
   :header-rows: 1

   * - run
     - column pitch
     - gcell edges over adjusted capacity
     - tightest area
     - WNS slow, GRT (ps)
     - hold fast, GRT (ps)
     - area (um2)
   * - tile-grt-1
     - packed
     - 3,877 (route failed)
     - 138% at (19.4, 16.0)
     - \-
     - \-
     - 3,431 (CTS)
   * - tile-grt-2
     - 1.5 flops
     - 355
     - 109% at (26.2, 31.9)
     - +12.9
     - +9.8
     - 3,477
   * - tile-grt-3
     - 2 flops
     - 44
     - 104% at (47.9, 26.2)
     - +11.8
     - +10.3
     - 3,460

``checks/check_datapath_sites.py`` found every scripted register at its site
after routing (4,388 of 4,435 flops, 98.9%). It failed as it should on a copy
of the site list with one register moved by one site. The router's own
messages of these runs are kept in ``tools/logs/rtu_tile.txt``. Not tried: a
lower placement density, and the router's layer adjustment, which the
platform sets to 0.25 on every layer.
