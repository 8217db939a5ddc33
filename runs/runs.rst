====
Runs
====

Every run that reached a stage of the layout flow, newest last. Slacks are at
the slow corner (setup) and the fast corner (hold) as the flow's own report
gives them, with ideal clocks before the clock tree. Overflow is the placer's
final overflow before routing and the router's after it. Area is the
standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile-synth-2
     - 5641b4f
     - rtu_tile, two units
     - synthesis
     - estimate met
     - \-
     - \-
     - \-
     - \-
     - 2,159
   * - tile-synth-3
     - 785a79b
     - rtu_tile, three units
     - synthesis
     - estimate +1
     - \-
     - \-
     - \-
     - \-
     - 2,789
   * - tile-place-3
     - ae0780a
     - rtu_tile
     - global placement
     - +36.3
     - 0
     - +11.7
     - 0.0997
     - \-
     - 2,789
   * - top-place-1
     - 4dd0462
     - rtu_top, with the tile's abstract views
     - global placement
     - +39.5
     - 0
     - +12.8
     - \-
     - \-
     - 1,333 (synthesis)

Records of the runs that decided something:

- ``tile_first_synthesis.rst``: the number of FMA units.
