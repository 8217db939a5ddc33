====
Runs
====

Every run that reached a stage of the layout flow, newest last. Slacks are at
the slow corner (setup) and the fast corner (hold) as the flow's own report
gives them, with ideal clocks before the clock tree. Overflow is the placer's
final overflow before routing and the router's after it, counted in gcell
edges over the router's adjusted capacity. Area is the standard-cell area.
Routed slacks come from extracted parasitics, and those of a run that passed
sign-off are sign-off's own.
The rows of clean runs list one figure per configuration, in the order
``rtu_tile``, ``rtu_top``, ``rtu_top_cull``, ``rtu_tile_fast``,
``rtu_top_fast``, ``rtu_tile_spare``, ``rtu_top_spare``, ``rtu_top_metal`` and
``rtu_top_compact``, as far as the run had them.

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
   * - tile-grt-1
     - scripts before 7a7a33f
     - rtu_tile, datapath columns packed
     - global route, failed
     - +25.4 (CTS)
     - 0
     - +10.0 (CTS)
     - 3,877
     - \-
     - 3,431
   * - tile-grt-2
     - scripts before 7a7a33f
     - rtu_tile, columns 1.5 flops apart
     - global route
     - +12.9
     - 0
     - +9.8
     - 355
     - \-
     - 3,477
   * - tile-final-3
     - scripts before 7a7a33f
     - rtu_tile, columns two flops apart
     - GDS, sign-off failed
     - +21.6
     - 0
     - +7.3
     - 44
     - 0
     - 3,460
   * - tile-final-4
     - 7a7a33f
     - rtu_tile, scan buffers renamed
     - GDS, SIGNOFF PASS
     - +30.9
     - 0
     - +9.5
     - 44
     - 0
     - 3,460
   * - top-place-2
     - scripts before db788d6
     - rtu_top, scan chains, chain 19 ports on core_clk
     - global placement
     - -2,204
     - -4,353
     - +19.6
     - 0.0986
     - \-
     - 2,543
   * - top-final-1
     - scripts before db788d6
     - rtu_top, one scan_en root, SRAM clocks on register leaves
     - GDS, scan_en slew failed
     - +40.8
     - 0
     - +4.2
     - 76
     - 0
     - \-
   * - top-final-2
     - scripts before db788d6
     - rtu_top, scan_en spine
     - GDS, sign-off failed
     - +76.4
     - 0
     - +1.0
     - 233
     - 0
     - 3,936
   * - top-final-3
     - scripts before db788d6
     - rtu_top, SRAM leaf buffers, straps over the tmax store
     - GDS, sign-off failed
     - +104.4
     - 0
     - +8.9
     - 65
     - 0
     - \-
   * - top-final-4
     - db788d6
     - rtu_top, M7 offset, own via names
     - GDS, SIGNOFF PASS
     - +78.7
     - 0
     - +9.4
     - 39
     - 0
     - 3,949
   * - clean-1
     - b9ab4d0
     - both levels, fresh clone
     - GDS, SIGNOFF PASS at both
     - +30.9, +78.7
     - 0
     - +9.5, +9.4
     - 44, 39
     - 0
     - 3,437, 3,949
   * - tile-grt-5
     - before 122be65
     - rtu_tile, pipeline bands balanced
     - global route
     - +15.6
     - 0
     - \-
     - 97
     - \-
     - \-
   * - tile-grt-6
     - before 122be65
     - rtu_tile, operand buffer by data flow
     - global route
     - \-
     - \-
     - \-
     - 48
     - \-
     - \-
   * - tile-grt-7
     - 122be65
     - rtu_tile, reserve by layer
     - global route
     - +14.1
     - 0
     - \-
     - 3
     - \-
     - \-
   * - top-grt-5
     - 9af2b56
     - rtu_top, crosstalk cures off, grid per SRAM
     - global route
     - \-
     - 0
     - \-
     - 2
     - \-
     - \-
   * - tile-final-5
     - 7845ef9
     - rtu_tile, new budgets, no timing priority at global route, ECO stage
     - GDS, SIGNOFF PASS
     - +39.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,517
   * - top-final-5
     - 7845ef9
     - rtu_top, on tile-final-5
     - GDS, SIGNOFF PASS
     - +105.4
     - 0
     - +5.6
     - 2
     - 0
     - 3,001
   * - top-grt-6
     - on 73ae1fe
     - rtu_top, no rows at the channels' mouths
     - global route
     - \-
     - 0
     - \-
     - 1
     - \-
     - \-
   * - top-grt-7
     - on 73ae1fe
     - rtu_top, as top-grt-6, M7 straps clear of the strip beside the tiles (dropped)
     - global route
     - +87.6
     - 0
     - \-
     - 5
     - \-
     - \-
   * - top-grt-8
     - on 73ae1fe
     - rtu_top, as top-grt-6, rows 3 um from the tiles (dropped)
     - global route
     - +68.5
     - 0
     - \-
     - 4
     - \-
     - \-
   * - top-grt-9
     - on 73ae1fe
     - rtu_top, as top-grt-6, 15% reserve on M2 and M3
     - global route
     - +107.3
     - 0
     - \-
     - 1
     - \-
     - \-
   * - top-final-6
     - 79a2749
     - rtu_top, as top-grt-9, rail-to-M7 via stacks two cuts wide, on tile-final-5
     - GDS, SIGNOFF PASS
     - +110.2
     - 0
     - +7.5
     - 0
     - 0
     - 2,941
   * - cull-1
     - 72d9da8
     - rtu_top_cull, release 1.1 ECO on top-final-6
     - GDS, all layout, logic and timing checks pass (bench of 1.1 not yet in)
     - +111.7
     - 0
     - +7.6
     - 0
     - 0
     - 2,944
   * - clean-5
     - 215d073
     - rtu_tile, rtu_top and rtu_top_cull, fresh clone
     - GDS, SIGNOFF PASS at all three
     - +39.0, +110.2, +111.7
     - 0
     - +8.9, +7.5, +7.6
     - 0, 0, \-
     - 0
     - 3,517, 2,941, 2,944
   * - tile-fast-1
     - c2e598c
     - rtu_tile_fast, synthesized at 888.889 ps in 1.0's core
     - GDS, every sign-off check but the record
     - +35.8
     - 0
     - +9.0
     - not kept
     - 0
     - 3,506
   * - top-fast-1
     - c2e598c
     - rtu_top_fast, sources of 1.1 synthesized afresh, on tile-fast-1
     - GDS, sign-off open on run apb of the bench (tb/pending)
     - +71.3
     - 0
     - +7.4
     - not kept
     - 0
     - 3,096
   * - tile-fast-2
     - on 13aa599
     - rtu_tile_fast, op_* and rst_sync budgets 620 ps
     - GDS, slack check only
     - +18.4
     - 0
     - \-
     - 6
     - 0
     - \-
   * - top-fast-2
     - on 13aa599
     - rtu_top_fast on tile-fast-2
     - GDS, ECO record only
     - +93.6 (ECO)
     - \-
     - +8.0 (ECO)
     - \-
     - 0
     - \-
   * - tile-fast-3
     - on 13aa599
     - rtu_tile_fast, op_* 620 ps, rst_sync 380 ps
     - GDS, sign-off failed the sdc check
     - +23.3 (ECO)
     - \-
     - +9.7 (ECO)
     - 6
     - 0
     - \-
   * - top-fast-3
     - on 13aa599
     - rtu_top_fast on tile-fast-3
     - GDS, dropped
     - +28.6 (ECO)
     - \-
     - +4.6 (ECO)
     - \-
     - 0
     - \-
   * - tile-fast-4
     - 370f5d3
     - rtu_tile_fast, op_* 620 ps, rst_sync 450 ps
     - GDS, every sign-off check but the record
     - +33.8
     - 0
     - +9.9
     - 4
     - 0
     - 3,533
   * - top-fast-4
     - 370f5d3
     - rtu_top_fast on tile-fast-4
     - GDS, sign-off open on run apb of the bench (tb/pending)
     - +72.2
     - 0
     - +8.1
     - 0
     - 0
     - 3,147
   * - clean-6
     - fb627fa
     - all five configurations, fresh clone
     - GDS, SIGNOFF PASS at four, rtu_top_fast OPEN on run apb
     - +39.0, +110.2, +111.7, +33.8, +72.2
     - 0
     - +8.9, +7.5, +7.6, +9.9, +8.1
     - 0, 0, \-, 4, 0
     - 0
     - 3,517, 2,941, 2,944, 3,533, 3,147
   * - tile-fast-5
     - on 35768e2
     - rtu_tile_fast, placer aims at 90% of routing capacity
     - global route
     - +14.2
     - 0
     - +10.3
     - 2
     - \-
     - \-
   * - tile-fast-6
     - f898b54
     - rtu_tile_fast, one site of padding in global placement
     - GDS, SIGNOFF PASS
     - +42.5
     - 0
     - +8.7
     - 0
     - 0
     - 3,520
   * - top-fast-5
     - f898b54
     - rtu_top_fast on tile-fast-6, locked APB patch of the bench
     - GDS, SIGNOFF PASS
     - +78.4
     - 0
     - +6.2
     - 0
     - 0
     - 3,013
   * - clean-7
     - cd96ca1
     - all five configurations, fresh clone
     - GDS, SIGNOFF PASS at all five
     - +39.0, +110.2, +111.7, +42.5, +78.4
     - 0
     - +8.9, +7.5, +7.6, +8.7, +6.2
     - 0, 0, \-, 0, 0
     - 0
     - 3,517, 2,941, 2,944, 3,520, 3,013
   * - tile-spare-1
     - 394cedd
     - rtu_tile_spare, 7 spare clusters (119 cells)
     - GDS, SIGNOFF PASS
     - +33.5
     - 0
     - +9.2
     - 1 (one track into the reserve)
     - 0
     - 3,528
   * - top-spare-1
     - 394cedd
     - rtu_top_spare, 22 clusters on a 3 x 6 grid and in zones
     - GDS, clocks check failed (port skew)
     - +103.4
     - 0
     - +8.2
     - 0
     - \-
     - 3,308
   * - top-spare-2
     - 34f8b57
     - rtu_top_spare, grid points beside registers only, 23 clusters
     - GDS, SIGNOFF PASS
     - +105.0
     - 0
     - +6.8
     - 0
     - 0
     - 3,148
   * - metal-1
     - before 7e884be
     - rtu_top_metal on top-spare-1, spares nearest their loads
     - metal-only ECO
     - -280.7
     - \-
     - +8.0
     - \-
     - 0
     - 3,308
   * - metal-2
     - before 7e884be
     - rtu_top_metal on top-spare-1, spare buffers to far cuts
     - metal-only ECO
     - -109.5
     - \-
     - +8.0
     - \-
     - 0
     - 3,308
   * - metal-3
     - before 7e884be
     - rtu_top_metal on top-spare-1, HIT_COUNT cut nearer its counter
     - metal-only ECO
     - +28.0
     - 0
     - +8.0
     - \-
     - 0
     - 3,308
   * - metal-4
     - 7e884be
     - rtu_top_metal, buffer chain from the register's output
     - GDS; on top-spare-2 the slew check failed (8 pins)
     - +48.6, +46.4
     - 0
     - +8.1, +9.3
     - \-
     - 0
     - 3,308, 3,148
   * - metal-5
     - db2ee0c
     - rtu_top_metal on top-spare-2, register buffered, near complements only
     - GDS, SIGNOFF PASS
     - +52.4
     - 0
     - +6.9
     - \-
     - 0
     - 3,148
   * - clean-8
     - 7748cec
     - all eight configurations, fresh clone
     - GDS, SIGNOFF PASS at all eight
     - +39.0, +110.2, +111.7, +42.5, +78.4, +33.5, +105.0, +52.4
     - 0
     - +8.9, +7.5, +7.6, +8.7, +6.2, +9.2, +6.8, +6.9
     - 0, 0, \-, 0, 0, 1, 0, \-
     - 0
     - 3,517, 2,941, 2,944, 3,520, 3,013, 3,528, 3,148, 3,148

   * - compact-1
     - before 9c122cf
     - rtu_top_compact, channels soft-blocked
     - global placement
     - -407.9
     - \-
     - \-
     - \-
     - \-
     - \-
   * - compact-2
     - before 9c122cf
     - channels open, operand register left to the placer
     - global route failed
     - +55.3 (placed)
     - 0
     - \-
     - 12,294
     - \-
     - \-
   * - compact-3
     - before 9c122cf
     - operand registers beside two channels
     - global route
     - \-
     - \-
     - \-
     - 1,083
     - \-
     - \-
   * - compact-4
     - before 9c122cf
     - taps at the mouths, no rows in the centre channel
     - global route failed
     - +105.5 (placed)
     - \-
     - \-
     - 4,611
     - \-
     - \-
   * - compact-5
     - before 9c122cf
     - single taps for 46% of the bits, result bus at the outer channels
     - global route
     - +99.4
     - 0
     - \-
     - 35, 68 after repair
     - \-
     - \-
   * - compact-6
     - before 9c122cf
     - single taps for 40%
     - global route
     - \-
     - \-
     - \-
     - 3, 3 after repair
     - \-
     - \-
   * - compact-7
     - before 9c122cf
     - all operand registers beside the outer inner channels
     - global route
     - +151.4
     - 0
     - \-
     - 0, 1 after repair
     - \-
     - \-
   * - compact-8
     - before 9c122cf
     - no reserve on M4 to M7
     - global route
     - \-
     - \-
     - \-
     - 0, 1 after repair
     - \-
     - \-
   * - compact-9
     - before 9c122cf
     - M2 reserve 0.10
     - GDS, 285 slew misses
     - +155.3
     - 0
     - +8.0
     - 0
     - 0
     - \-
   * - compact-10
     - before 9c122cf
     - three taps in place of single taps
     - GDS
     - +113.3
     - 0
     - +8.0
     - 247, 21 after repair
     - 0
     - \-
   * - compact-11
     - before 9c122cf
     - first tap drives the others
     - GDS, 156 slew misses
     - +63.0
     - 0
     - +6.3
     - 31, 13 after repair
     - 0
     - \-
   * - compact-12
     - before 9c122cf
     - relays between the taps
     - GDS, 11 slew misses
     - +95.3
     - 0
     - +8.3
     - 45, 33 after repair
     - 0
     - \-
   * - compact-13
     - before 9c122cf
     - stronger first taps, slots by column
     - GDS, 50 slew misses
     - +54.5
     - 0
     - +8.3
     - 165, 62 after repair
     - 0
     - \-
   * - compact-14
     - before 9c122cf
     - each tap fed along its own channel
     - GDS
     - +116.9
     - 0
     - +8.8
     - 1, 5 after repair
     - 0
     - \-
   * - compact-15
     - before 9c122cf
     - register blocks 32 um wide
     - GDS
     - +100.2
     - 0
     - +8.7
     - 0
     - 0
     - \-
   * - compact-16
     - 9c122cf
     - nets of the taps renamed
     - GDS, sign-off passed but record, flat hold -3.4 ps at FF
     - +105.1
     - 0
     - +7.3
     - 0
     - 0
     - 3,404.8
   * - compact-17
     - before a0748c5
     - hold margin 20 ps before detailed routing
     - GDS
     - +95.8
     - 0
     - +17.0
     - 2, 1 after repair
     - 0
     - \-
   * - compact-18
     - before a0748c5
     - hold margin 15 ps
     - GDS
     - +101.1
     - 0
     - +12.1
     - 1, 1 after repair
     - 0
     - \-
   * - compact-19
     - before a0748c5
     - register blocks on every other row
     - GDS
     - +104.4
     - 0
     - +9.7
     - 0, 2 after repair
     - 0
     - \-
   * - compact-20
     - before a0748c5
     - ECO hold margin 20 ps
     - GDS
     - +85.6
     - 0
     - +19.9
     - 0
     - 0
     - \-
   * - compact-21
     - before a0748c5
     - ECO hold margin 14 ps
     - GDS, flat hold -0.1 ps at FF
     - +89.1
     - 0
     - +12.3
     - 0
     - 0
     - \-
   * - compact-22
     - a0748c5
     - ECO hold margin 17 ps
     - GDS, SIGNOFF PASS
     - +89.0
     - 0
     - +13.8
     - 0
     - 0
     - 3,525.6
   * - clean-9
     - b21c774
     - all nine configurations, fresh clone
     - GDS, SIGNOFF PASS at all nine
     - +39.0, +110.2, +111.7, +42.5, +78.4, +33.5, +105.0, +52.4, +89.0
     - 0
     - +8.9, +7.5, +7.6, +8.7, +6.2, +9.2, +6.8, +6.9, +13.8
     - 0, 0, \-, 0, 0, 1, 0, \-, 0
     - 0
     - 3,517, 2,941, 2,944, 3,520, 3,013, 3,528, 3,148, 3,148, 3,526
   * - compact-mend-1
     - 8497d1b
     - APB ready mend in metal on the compact top (one spare NOR2)
     - GDS, SIGNOFF PASS
     - +89.0
     - 0
     - +13.8
     - 0
     - 0
     - 3,525.6
   * - clean-10
     - 364c1f2
     - all nine configurations, fresh clone
     - GDS, SIGNOFF PASS at all nine
     - +39.0, +110.2, +111.7, +42.5, +78.4, +33.5, +105.0, +52.4, +89.0
     - 0
     - +8.9, +7.5, +7.6, +8.7, +6.2, +9.2, +6.8, +6.9, +13.8
     - 0, 0, \-, 0, 0, 1, 0, \-, 0
     - 0
     - 3,517, 2,941, 2,944, 3,520, 3,013, 3,528, 3,148, 3,148, 3,526
   * - compact-mend-2
     - 972b567
     - APB ready mend from the synchronizer's first flop (two spare NOR2, an inverter)
     - GDS, sign-off FAIL in crossings
     - +89.0
     - 0
     - +13.8
     - 0
     - 0
     - 3,525.6
   * - compact-mend-3
     - ea8dfb8
     - APB ready mend: ready register set only in the access phase (four spares)
     - GDS, SIGNOFF PASS
     - +89.0
     - 0
     - +9.9
     - 0
     - 0
     - 3,525.6
   * - clean-11
     - ea8dfb8
     - all nine configurations, fresh clone
     - GDS, SIGNOFF PASS at all nine
     - +39.0, +110.2, +111.7, +42.5, +78.4, +33.5, +105.0, +52.4, +89.0
     - 0
     - +8.9, +7.5, +7.6, +8.7, +6.2, +9.2, +6.8, +6.9, +9.9
     - 0, 0, \-, 0, 0, 1, 0, \-, 0
     - 0
     - 3,517, 2,941, 2,944, 3,520, 3,013, 3,528, 3,148, 3,148, 3,526

The project's own checks on tile-final-5 and top-final-6, run by clean-3 at
commit 76302d6: the flat timing of the top with the eight tiles gave +38.9 ps
setup at the slow corner and +6.4 ps hold at the fast corner in func (+5.4 ps
at the slow corner), +372.7 ps and +4.0 ps (slow) in shift; the scan shift
check passed all 2 chains of the tile and all 20 of the top; the SLVT shares
are 7.9% (tile) and 1.5% (top); every scripted register is at its site; the
X check, both floorplan checks and the top's equivalence proof passed. Runs
marked "on 73ae1fe" were made with their row's change applied to that
commit and were not committed; the closure record gives each change.

Records of the runs that decided something, each under its title:

- Tile: first synthesis, size. The number of FMA units.
- Tile: global route across the buffer. The pitch of the tile's datapath columns.
- Tile: scan enable and clock tree. The scan_en tree and the tile's clock tree.
- Tile: sign-off. The tile's first sign-off.
- Top: scan, detailed placement and clock. The top's scan chains, detailed placement beside the SRAMs and
  clock tree.
- Top: first sign-off runs. The top's first sign-off.
- Closure of both levels. Overflow, the grid over the SRAMs, the tile's hold budgets and the ECO stage.
- Clean runs of make signoff. clean-1 to clean-11.
- Top: the ECO of release 1.1. cull-1, the changed registers, the patch and its sign-off.
- Closure of the 1.125 GHz grade. tile-fast-1 to tile-fast-6, top-fast-1 to top-fast-5, the tile's port budgets,
  the bench's miss in run apb and its locked fix, and the fast tile's global route.
- Release 1.3: spare base and metal-only ECO. tile-spare-1, top-spare-1 and top-spare-2, metal-1 to metal-5,
  the patch and the layers that it changed.
- Release 1.4: the compact top. compact-1 to compact-22: the first placed floorplan and the operand bus
  register's place, the channel of each bus, the operand taps, the hold margin, sign-off and the hold buffers;
  compact-mend-1 to compact-mend-3: the APB ready mend in metal, the first flop that the crossings check
  rejected, and the ready register set only in the access phase.
