=========================
clarkia-RTU design review
=========================

The plan was reviewed before design work by reviewers who had taken no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
Rows R1 to R6 come from that review, and S1 to S3 from a second review of
the same kind. Row C1 records the change to three FMA units that followed
the first synthesis, and C2 to C7 come from a review of that change of the
same kind, given the requirements and the changed specification. Every fix is part of the clarkia-RTU specification and
the clarkia-RTU interface specification. The runs named in the last column
are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The tmax store told a current update from a stale one by a one-bit
       launch generation. Slot 5 is launched, updated to 0.5 and launched
       twice more without an update. The bit then matches again, and the
       third ray is clipped to 0.5. After reset the bit and the store are
       unknown, and the bit needed a read of the ray store that no cycle
       allowed.
     - serious
     - 64 flops mark the slots that hold an update. The core reset clears
       them all, a launch clears its slot, an update sets it, and a launch
       wins over an update of its slot at the same edge.
     - Runs tmax (launch, update, launch, launch, test, also with a core
       reset between the update and the last launch) and first (the first
       test of all 64 slots after reset, from four-state and from random
       start states).
   * - R2
     - The plan gave the tile schedule 42 cycles. With two units only two
       of the nine translates can issue in a cycle, and a solved schedule
       needs 45 cycles at an FMA latency of five and 54 at six. At six the
       record arrives 65 cycles after the request, over the limit of 64.
     - serious
     - Two units with a latency of five. The schedule is solved once,
       published with the product that each edge function holds exact, and
       checked by a script. A record arrives 55 cycles after a request
       accepted at once. Since C1 the tile has three units, a schedule of
       44 cycles and a record 54 cycles after such a request.
     - The schedule check, which prints ``schedule length 44`` and must
       fail on the broken table kept with the test cases. Run latency,
       which prints ``latency_cycles`` against the limit of 64.
   * - R3
     - Flushing the held exact product loses the exact sign. With
       C'x = 1.5 x 2^-64, B'y = 2^-63, C'y = -1.5 x 2^-64 and B'x = 2^-63,
       the product C'y B'x = -1.5 x 2^-127 flushes to -0 and U rounds to +0,
       where the true U is the normal 1.5 x 2^-126. With an 8-bit exponent,
       2^65 x 2^65 overflows where U is finite.
     - serious
     - The exact product keeps a 10-bit exponent and is never flushed or
       saturated. Only FP32 operands and rounded results are flushed.
     - The FMA unit vectors (these values, products near 2^-126, 2^126,
       2^-130 and 2^130). Runs arith (common edges of two triangles with
       sheared coordinates near 2^-63 in both vertex orders) and random.
   * - R4
     - The ready outputs were plain registers. With ``rst_n`` falling
       300 ps after an edge, ``req_ready`` stays 1 to the next edge, a
       request is taken there and the same edge resets the request
       register. The test is lost and its scoreboard entry waits for ever.
       Launches and fills can be lost alike.
     - serious
     - The three ready outputs and ``hit_valid`` are ANDed with the core
       reset synchronizer after their port registers.
     - Run reset_core (``rst_n`` asserted at several cycles of an issue
       phase and a write phase with every valid held at 1).
   * - R5
     - The update port carries no tag. Ray A's last record leaves, slot 5
       is relaunched with ray B, and A's update of 5.0 arrives 12 cycles
       later and clips ray B.
     - serious where the outer units relaunch early
     - The interface requires a ray's last update before its slot is
       relaunched, and states that a later update applies to the ray in the
       slot when it is written.
     - Run tmax (relaunch one cycle after the last record, then the late
       update, with the outcome checked on ray B).
   * - R6
     - The plan's size table read as the size bar, but the size check
       allows 1.5 times the locked cell count.
     - minor
     - The specification names the locked cell count, twice the estimate,
       and the bar of 1.5 times that.
     - The size check at the first synthesis.
   * - S1
     - An edge value below 2^-126 was flushed to zero and then treated as
       an exact zero, so the top-left rule instead of its true sign decided
       the edge. A ray passing just beside an edge common to two triangles
       could then pass through a closed mesh.
     - serious
     - The fused difference gives an exact-zero flag, and only a value with
       the flag set goes to the top-left rule. A flushed value keeps the
       sign of its exact value and is judged by it.
     - Run arith, the underflow pair (sheared coordinates of 2^-64 beside a
       common edge, also with every y negated).
   * - S2
     - The top's IR analysis had no load for the eight tiles, so the top's
       drop would have been judged without most of the power.
     - serious
     - No change to the design. Sign-off takes the power of a hardened
       block from the block's own workload run by default, and the top's IR
       run must show the eight tile loads.
     - The top's IR check at the first full sign-off run. Open until that
       run.
   * - S3
     - Asynchronous assertion of ``rst_n`` changed the ready outputs and
       ``hit_valid`` at any time, also inside the setup window of the
       neighbouring units' registers.
     - serious
     - The assertion is synchronized as well as the release, so the gates
       on the ready outputs and ``hit_valid`` are driven by a flop.
     - The port budgets in the top's timing, and run reset_core.
   * - C1
     - The first synthesis of the two-unit tile gave 13,475 cells against
       the planned 26,000. Eight such tiles leave the macro at about half
       of its planned size.
     - serious
     - Three FMA units in every tile and a frame of 10 cycles. A tile
       starts a test every 10 cycles, and eight tests are accepted every 10
       cycles at the top. The tile gave 17,796 cells at its first
       synthesis.
     - The tile testbench with the tile vectors. The workload run, which
       prints ``kilotest_cycles`` (1,250 by design, against the goal of
       1,875). Run latency (54 cycles for a request accepted at once, 55
       after one wait).
   * - C2
     - sBz is written at the end of t = 12 and read by t2 at t = 31. Read as
       loading every copy at the end of t = 9, 19, 29 and 39, the copy list
       lets the next test's sBz reach t2, and the record's T is wrong.
     - serious as read
     - No change to the design. Each copy is loaded at the end of w+10,
       just before the register before it takes the next test's value, so
       sBz stays readable up to t = 32. The specification now gives the
       load edges of the copies.
     - The tile testbench, which starts a test in every frame and matches
       every record. Runs workload and random, which start tests in every
       frame of every tile.
   * - C3
     - V and the zero flags of U and V are written at the end of t = 25 and
       t = 24 and read at t = 44 and 45. Under the same reading the next
       test's values reach the hit decision.
     - serious as read
     - No change to the design, for the same reason as C2 (V's copy holds it
       from t = 36 to 45).
     - As C2.
   * - C4
     - With two units the list of copies left out W, which is read at
       t = 46 and is overwritten at the end of t = 45.
     - minor
     - The list now includes W. The two-unit build had the copy already.
     - The tile testbench at ``NUM_FMA`` = 2.
   * - C5
     - The specification did not say whether the synchronizers of the APB
       handshake are reset. If the core status copy in the APB domain were
       reset to "in reset", the first access after an APB reset would end
       with ``pslverr`` while the core runs.
     - moderate
     - The specification now states that these synchronizers have no reset
       and follow their inputs through either reset, as the design has it.
     - Runs reset_apb and reset_both, and the bridge's unit testbench.
   * - C6
     - A core reset in the middle of a tile's traffic breaks the rule that
       starts come a multiple of 10 cycles apart.
     - minor
     - The rule now counts from the last cycle of ``rst_sync``, which clears
       the start history.
     - Run reset_core, in which the feeder's frame restarts after each core
       reset and the tiles' starts resume at new offsets.
   * - C7
     - The specification gave the size alone as the reason for the third
       unit, while the requirements exclude logic added to reach a size.
     - minor
     - The specification now gives the plan's rule (the value nearer the
       estimate) and the rate that the third unit adds.
     - None needed.

Review of the release 1.1 plan
==============================

Rows E1 to E5 come from the review of the plan of release 1.1, which adds
``DEBUG.cull_disable``. The runs named in the last column are runs of the
testbench of 1.1 on the patched top (``make cull-bench``) and, where 1.0 is
named, of the testbench of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The ECO's timing repair, run on the whole start database, resizes or
       moves start cells around the new ones. The layout then differs from
       the signed-off one outside the change, and the reasons for 1.0's
       sign-off no longer hold there.
     - major
     - Every start cell is locked while the new cells are legalized, hold
       and slew are mended by buffers inserted on named pins of the change,
       and whole-design repair runs only as a check that must find nothing
       to do (specification, section ECO of release 1.1).
     - The [frozen] check of ``signoff/rtu_top_cull.toml`` (placement and
       clock tree kept, only the removed gates and the new sink excepted)
       with goals of 0 moved and 0 resized cells: run cull-1 and the clean
       runs clean-4 and clean-5 (passed in both). The repair check fails on a bad input (runs record Top:
       the ECO of release 1.1).
   * - E2
     - A driver written for 1.0 may write ones into bits 31:1 of ``CTRL``,
       which have no effect there, as the 1.0 testbench does in its case for
       the unused bits. With ``cull_disable`` in one of those bits, such a
       driver would switch culling off on 1.1 without knowing it. A driver
       that probes 0x00C must also know what each release answers there.
     - moderate
     - ``DEBUG`` is a register of its own at 0x00C, and bits 31:1 of
       ``CTRL`` keep no effect. The interface specification states that an
       access to 0x00C ends with ``pslverr`` = 1 on 1.0 and gives the ``ID``
       of each release.
     - Run apb of both releases. Its case for the unused bits of ``CTRL``
       is the same in both and, on 1.1, is followed by a read of ``DEBUG``
       (0) and by the workload, whose culling rays are judged with culling.
       Its probe of 0x00C expects ``pslverr`` on 1.0 and the register on
       1.1. Run debug writes ``CTRL`` all ones and reads ``DEBUG`` as 0.
   * - E3
     - The ECO's make rules write into the base's build folder or redo its
       stages, so that the layout signed off as 1.0 is no longer the one
       that 1.1 starts from.
     - major
     - The ECO has its own build folder (``build/rtu_top_cull``), flow
       variant and rules. Its start is a copy of the base's database after
       its ECO stage, which the base's rules never read back.
     - One ``make signoff`` from a fresh clone builds and signs off
       ``rtu_tile``, ``rtu_top`` and ``rtu_top_cull``. Clean run clean-5
       (commit 215d073) gave SIGNOFF PASS for all three, with the layouts
       of 1.0 equal to those signed off as 1.0 (clean-3). In clean-4 the
       1.1 top had failed only its record check, on a wrongly recorded
       power figure.
   * - E4
     - The ECO's sign-off configuration, written beside the base's, could
       carry limits of its own and drift from the locked ones.
     - moderate
     - ``signoff/rtu_top_cull.toml`` includes the locked
       ``signoff/rtu_top_cull.limits.toml`` and adds no limit.
     - The lock check of ``rtu_top_cull`` in CI (``make cull-bench``, passed
       at commit 8c6b6dc) and in the clean runs clean-4 and clean-5
       (passed in both).
   * - E5
     - ``presetn`` is asserted while a write of ``DEBUG`` is in progress.
       The master gets no response and cannot tell whether the tests that
       follow are culled.
     - moderate
     - The specification states that such a write is performed once or not
       at all, because the core performs an access only on the rise of the
       synchronized request, and that a read of ``DEBUG`` after the reset
       gives the value that every later test takes.
     - Run debug: ``presetn`` falls 0 to 9 ``pclk`` cycles after the setup
       phase of a write begins, in both directions, with tests streaming.
       Writes cut in the setup phase or the first access cycle were dropped
       and the later ones performed. ``DEBUG`` is read after each reset, the
       tests in between switch at most once, and the tests after the read
       take the value read.

Review of the 1.125 GHz grade
=============================

Rows G1 to G4 come from the review of the plan of the 1.125 GHz grade
(clarkia-RTU specification, section Speed grade 1.125 GHz). Row G5 was
found by the first sign-off of the fast top, and its fix is a locked patch
of the bench. The runs are named in the runs
record Closure of the 1.125 GHz grade and in the clean-run record.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The testbench holds ``rst_n`` low for 36 core cycles, which is
       33.9 ns at 941.176 ps but only 32.0 ns at 888.889 ps, below the
       30 ns and four core cycles (33.6 ns) that keep an APB request raised
       during the reset from being performed. The bench does not judge the
       length itself, so a 36-cycle bench passes at the faster clock.
     - major
     - The specification gives 38 cycles (33.8 ns) for the grade. The fast
       levels run the bench with ``eco/rtu_fast_reset_tb.patch``, whose only
       change is that length.
     - ``make fast-bench`` reads back from the bench's logs that every run
       of both fast levels ran at 888 ps and that ``reset_core`` and the
       crossing sweep of ``reset_both`` used 38-cycle resets; it failed on
       the logs of a 36-cycle bench and of the 1.0625 GHz runs. The gate-level
       runs ``reset_core``, ``reset_apb`` and ``reset_both`` of both fast
       levels pass in their sign-off on the synthesized and routed netlists.
   * - G2
     - The fast layouts drift from 1.0 in a pin, the pin order, the outline
       or a macro's place, or the fast top's core clock arrives later than
       1.0's, so that a chip built for 1.0 cannot take the faster grade.
     - major
     - Both fast levels keep the outlines and pin scripts of 1.0, the tile's
       core by a floorplan script of its own, and the top's floorplan and
       macro scripts are those of 1.0.
     - The ``[frozen]`` check of both fast configurations against the final
       DEF of 1.0 (ports, pins, pin order, outline), the fast top's
       floorplan check with every SRAM and tile at its 1.0 place and
       orientation (``make own-checks-fast``), and the hand-off's comparison
       of LEF, pins and ports with 1.0's. The integration notes give the
       insertion delays of both grades; the fast top's is 445.3 ps at SS
       (top-fast-5, clean-7) against 452.9 ps.
   * - G3
     - A lever of the grade put into a script shared with 1.0 changes the
       databases of 1.0 and 1.1, and the ``[frozen]`` exceptions of 1.1,
       which name generated gates, no longer match.
     - major
     - Every setting of the grade lives in ``flow/tile_fast`` and
       ``flow/top_fast``, read after 1.0's settings by the fast rules alone.
       Files of 1.0 changed only by variables whose defaults are 1.0's
       (the views' SDC and limits) and by moving the period into the mode
       files of shared SDC bodies. The development build rebuilt 1.0 and
       1.1 after each such change and compared them with clean-5's byte by
       byte.
     - Clean runs clean-6 (commit fb627fa) and clean-7 (commit cd96ca1),
       after the fast tile's own placement padding: the final DEFs of
       ``rtu_tile``,
       ``rtu_top`` and ``rtu_top_cull`` equal clean-5's byte for byte,
       their sign-off figures are unchanged, and the ECO's counts are 41,
       13, 0, 0 and 136 as before.
   * - G4
     - An own check of the fast top still reads the SDC of 1.0 and times it
       at 941.176 ps, passing paths that fail at 888.889 ps.
     - major
     - Every own script that times a level takes that level's SDC, prints
       the period that it timed and fails when it differs from the period
       locked for the level and mode.
     - Flat timing of the fast top given ``constraints/rtu_top.sdc`` failed
       (``FAIL period of core_clk in func: 941.176 ps ... 0.88889 ns
       locked``). The reports of ``make own-checks-fast`` print 888.889 ps
       in ``func`` and 10 ns in ``shift``.
   * - G5
     - Run ``apb`` of the locked bench starts the ``CTRL`` write that ends
       its enable check 100 falling ``clk`` edges after an APB transfer, off
       the ``pclk`` edge. At 888 ps that start lies in the high phase of
       ``pclk``, so the access phase follows half a setup phase, and the
       bench's own APB monitor fails the run. The fast tile's bench, which
       lacks that monitor, makes the same access and passes.
     - moderate
     - The locked ``eco/rtu_fast_apb_tb.patch`` waits for a falling
       ``pclk`` edge before that write and changes nothing else. Both
       fast benches apply it after the reset patch (``make
       fast-sources``), the tile's copy of ``tb/`` and the top's copy of
       the 1.1 sources; a hunk that does not apply stops the build.
     - Sign-off of ``rtu_top_fast`` in clean-7 (SIGNOFF PASS) and in its
       ``--release`` run: run ``apb`` passes in RTL and in
       gate-level simulation of both netlists, and coverage and the mutant
       draw, which need every run, are judged. ``make apb-start-probe``
       (part of ``make own-checks-fast``) prints the ``pclk`` value at that
       write in run ``apb``: low in the fast top's bench at 888.889 ps, and
       low in the benches of 1.0 and 1.1 at 941.176 ps, which stay as
       released. ``make apb-start-probe-bad`` sees the probe fail on the
       fast top's bench without the APB patch, where the write starts with
       ``pclk`` high.

Review of the release 1.3 plan
==============================

Rows M1 to M3 come from the review of the plan of release 1.3, spare cells
in both levels and a metal-only ECO (clarkia-RTU specification, section
Release 1.3). Only M1 stood; M2 and M3 needed no change of method, and the
plan now states the points that they raised.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Every spare flop is a sink of ``core_clk``'s tree, yet the clusters
       are closest together at the APB bridge. A later change that gives
       ``DEBUG`` a second bit needs a new ``apb_clk`` register for write
       data bit 1, which synthesis removed. No core spare can become that
       register in metal, because its clock pin would move to the other
       tree and its chain is a core chain.
     - medium
     - The two clusters beside the bridge also hold a spare scan flop on
       ``pclk``'s tree, stitched into the APB domain's chain 19. An ECO that
       uses one names it in its configuration's crossing table.
     - The spare check (``make spare-check-top``) counts the APB spare flops
       of the bridge's clusters (2 of 2) and finds both on ``pclk`` and on
       chain 19. The scan shift through the APB chain of ``rtu_top_spare``
       and ``rtu_top_metal`` (``make own-checks-spare own-checks-metal``)
       runs with them in it.
   * - M2
     - The spare flop that becomes ``freeze`` keeps its spare name, so the
       equivalence check was said to find no partner for the RTL register
       and to fail on the counters, the read data and ``pslverr``.
     - none
     - No change of method: the sign-off's equivalence check pairs renamed
       registers by function, and a renamed cell would count as removed and
       added against ``base_layers``. ``spare_c17_flop0`` keeps its name and
       stands for ``u_regs.count_freeze``.
     - ``equiv`` of ``rtu_top_metal`` against the synthesis of the patched
       sources: every register's next state proved (2,946 of 2,946).
   * - M3
     - About 360 spares on a top of about 24,000 placed cells were said to
       exceed the locked ``cells`` of 24,000.
     - none
     - No change: the size check holds synthesized cells to 1.5 times
       ``cells`` (the spare top synthesizes to 8,718), and spares are placed
       after synthesis.
     - The size check of ``rtu_top_spare``.

Review of the release 1.4 plan
==============================

Rows C1 and C2 come from the review of the plan of release 1.4, the compact
top in two columns of four tiles (clarkia-RTU specification, section Release
1.4). The plan as first reviewed had both columns in R0 and 10.128 um between
them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The farthest operand wire was given as about 260 um, which holds only
       for bits that cross column A in the centre channel. A bit that
       crosses in the channel above the second row and must reach the far
       end of column B runs 333 to 396 um, about 354 um when that channel
       carries the top third of the pin bands, against about 300 um in
       release 1.0, whose bus already arrived later than the tile's 450 ps
       budget. Sending every bit through the middle channel needs about 596
       tracks against 590.
     - serious
     - The operand bus register stays in the feeder: on the first placed
       floorplan the bus from there met timing into every tile, and moving
       the register toward the centre channel would not have shortened the
       wire beyond it. Each bit reaches its pins through two or three taps
       at the channels' mouths, each fed along its own channel, so that no
       piece of the bus is longer than about 145 um and no channel carries
       more than 329 of its bits.
     - Run compact-2 (runs record, Release 1.4: the compact top): placed top
       +55.3 ps, operand bit into ``u_tile_3`` +64.7 ps, flat timing of the
       placed levels +121.4 ps at SS. Flat timing of the routed top with the
       eight tiles in both modes at both corners (``make own-checks-compact``).
   * - C2
     - The vertical track count of the channel between the columns left out
       column A's result collection. At the top of the first row all 557
       shared bits and column A's 200 result bits cross, about 757 wires
       against 650 tracks on M3, M5 and M7 in 10.128 um.
     - medium
     - Column A stands mirrored, so that the operand pins of all eight tiles
       face the centre channel, 12 um wide (770 tracks), and column A's
       results face west. Column A's first OR stage stands in the feeder and
       its reduced bus crosses both columns in the two outer channels. The
       centre channel holds no rows.
     - Global route of run compact-15 and of the signed-off layout: no gcell
       edge over capacity after the first route or any round of repair. The
       floorplan check of the two-column arrangement (``make
       floorplan-check-compact-final``), seen failing on eight bad
       floorplans (``make floorplan-check-compact-bad``), and the layout
       picture.

