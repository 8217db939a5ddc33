=========================
clarkia-RTU specification
=========================

Overview
========

clarkia-RTU is the ray-triangle intersection unit of a GPU ray-tracing core.
It holds 64 rays and 256 triangles, accepts test requests from the traversal
unit and returns one hit record for every accepted test, a fixed number of
cycles after acceptance, because the traversal unit tracks its outstanding
tests in a slot scoreboard.

A test follows the watertight method. The triangle is translated to the ray
origin, its axes are permuted so that the ray's dominant axis becomes z, and
it is sheared so that the ray runs along z. Three edge functions in the
sheared plane then decide the hit. Each edge function is the difference of
two exact products rounded once, so its sign is exact. A zero edge value is
resolved by a top-left rule that is oriented by the sign of the determinant,
and a ray that crosses a closed mesh through an edge or vertex common to two
or more triangles hits exactly one of them.

The unit is a two-level hard macro in ASAP7 at 1.0625 GHz. The tile
``rtu_tile`` is hardened once and placed eight times. It holds three
pipelined FMA units that run a fixed modulo schedule and start a new test
every 10 cycles. The top ``rtu_top`` holds the eight tiles, seven SRAM
macros, the feeder that issues tests to the tiles in turn, result collection
and the APB registers. Eight tests are accepted every 10 cycles.

=======================  =====  ===============================================
module                   level  function
=======================  =====  ===============================================
``rtu_top``              top    ports, reset synchronizers, instances, scan
``rtu_feeder``           top    frame, ready outputs, port registers, SRAM
                                addressing, update flags, operand bus
``rtu_result_collect``   top    two OR stages and the hit port registers
``rtu_apb_bridge``       top    APB slave and the handshake to the core domain
``rtu_regs``             top    registers and counters in the core domain
``rtu_ray_store``        top    wrapper of the ray store macro
``rtu_tmax_store``       top    wrapper of the tmax store macro
``rtu_tri_store``        top    wrapper of one triangle buffer macro
``rtu_reset_sync``       top    reset synchronizer
``rtu_sync``             top    two-flop synchronizer
``rtu_clock_gate``       both   wrapper of the ``ICGx1_ASAP7_75t_L`` clock gate
``rtu_tile``             tile   port registers and the datapath of one tile
``rtu_tile_schedule``    tile   start history and operand selects
``rtu_operand_buffer``   tile   flop-based operand buffer
``rtu_fma``              tile   one five-stage FMA unit
``rtu_fma_*``            tile   multiply, align, add, count and round steps
``rtu_hit_compare``      tile   top-left flags, inside tests, distance compare
``rtu_pkg``              both   package with ``NUM_FMA`` and common widths
=======================  =====  ===============================================

In ``rtu_top`` the tiles are ``u_tile_0`` to ``u_tile_7`` and the SRAM
wrappers are ``u_ray_store``, ``u_tmax_store`` and ``u_tri_store_0`` to
``u_tri_store_4``. Inside each wrapper the macro instance is ``u_macro``.
The ports and the handshakes are defined in the clarkia-RTU interface
specification.

Clocks, resets and modes
========================

Clocks
------

=======  ==========  ===============================  ==========
port     SDC clock   period in ``func``               in ``shift``
=======  ==========  ===============================  ==========
clk      core_clk    941.176 ps (1.0625 GHz)          10 ns
pclk     apb_clk     10 ns (100 MHz)                  10 ns
=======  ==========  ===============================  ==========

The two clocks are asynchronous to each other. Every clock is timed with a
setup uncertainty of 28 ps and a hold uncertainty of 8 ps in both modes.
Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners.

Modes
-----

The functional mode ``func`` holds ``scan_en`` at 0 by case analysis. The
mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns. Capture
uses the functional clock and is timed in ``func``.

Resets
------

Both resets are active low and are synchronous inside the macro, on assertion
as well as on release. Each passes through a two-flop synchronizer of plain
flops (``rtu_reset_sync``) in its own clock domain. In the core domain the
flops are ``rst_sync1`` and ``rst_sync2``, and ``core_reset`` is the inverse
of ``rst_sync2``. The top registers ``core_reset`` once more as
``tile_reset`` and drives it into every tile's ``rst_sync`` port, so the
tiles are reset one edge after the top. Every other flop has a synchronous
reset or none, because the kit's scan flop has no asynchronous reset. Data
registers have no reset. The reset synchronizers stay out of the scan chains.
The synchronizers of the APB handshake (the request and its delayed copy in
the core domain, the acknowledge and the core reset status in the APB
domain) have no reset either. They follow their inputs through either reset,
so the first access after an APB reset sees the true state of the core.

The ready outputs ``req_ready``, ``ray_ready`` and ``tri_ready`` and the
record strobe ``hit_valid`` are each the AND of their port register and
``rst_sync2``. They fall one edge before any register is reset, so no port
takes a transfer at an edge at which the logic behind it is in reset.

Core reset
~~~~~~~~~~

In the table below, n is the first rising edge of ``clk`` that samples
``rst_n`` low, and m is the first one that samples it high again.

=====  ========================================================================
edge   effect
=====  ========================================================================
n      ``rst_sync1`` falls.
n+1    ``rst_sync2`` falls. A transfer taken at this edge is accepted. The
       ready outputs and ``hit_valid`` are 0 from just after this edge.
n+2    First edge at which ``core_reset`` acts in the top.
n+3    First edge at which ``tile_reset`` acts in the tiles.
m      ``rst_sync1`` rises.
m+1    ``rst_sync2`` rises. Last edge at which ``core_reset`` acts. The cycle
       after this edge is phase 0 of the frame, and the ready outputs follow
       the frame from this cycle on.
m+2    First edge at which a transfer or a tmax update is taken. Last edge at
       which ``tile_reset`` acts.
=====  ========================================================================

The ready port registers are reset to their values for phase 0 with
``CTRL.enable`` at 1, so ``req_ready`` is 1 in the first cycle after edge m+1
and ``ray_ready`` and ``tri_ready`` are 0.

A core reset on its own has these effects:

* The update flags, every valid and start pipeline, the valids of the
  request, launch, fill and update port registers, the frame counter, the
  counters, ``CTRL`` (to its reset value), ``ERROR`` and the core side of
  the APB bridge are cleared.
* The contents of the ray store, the triangle buffer and the tmax store are
  kept.
* A launch or fill accepted at edge n+1 or earlier is written.
* A test accepted at edge n-52 to n+1 is aborted and gives no record. A test
  accepted at edge n-53 or earlier gives its record as usual, the last of
  them in the cycle after edge n. A test accepted at edge k is therefore
  aborted if ``rst_n`` is sampled low at any edge from k-1 to k+52.
* Every tmax update sampled before edge m+2 is void after the reset, because
  the update flags are cleared. Until a new update arrives, each slot uses
  the launch tmax of its ray.
* The APB side keeps running. An access that it makes while it sees the core
  in reset ends with ``pslverr`` = 1 and ``prdata`` = 0, and a write is
  dropped. The outcomes at the ports are listed in the clarkia-RTU interface
  specification, section Ordering and hazards.

APB reset
~~~~~~~~~

``presetn`` acts in the APB domain only. With p the first rising edge of
``pclk`` that samples it low, the APB side runs normally up to edge p+1 and
is reset from edge p+2 on. With q the first edge that samples ``presetn``
high again, the last edge of reset is q+1. The reset leaves any access in
progress and returns the APB side to idle. The core keeps running, and no
core port sees the APB reset.

The APB reset synchronizer has two flops in the ``pclk`` domain. The first
samples ``presetn`` at edge p and the second, whose output resets the APB
side, follows at edge p+1. Because the master samples ``presetn`` with its
own flops, it can see the reset one edge before the macro does, leave its
access and set up the next one while the APB side still runs. Two rules keep
such an access from ending with the response of the one that it replaced:

* The bridge sets its ready register only at an edge at which the master
  holds the access phase (``psel`` and ``penable`` at 1), so a response that
  it loads at edge p or earlier is presented only to an access that is still
  in its access phase at that edge.
* ``pready`` is the AND of the ready register and the synchronizer's output,
  as the core's ready outputs are of ``rst_sync2``. It is 0 from just after
  edge p+1 until the APB side leaves its reset, so a response loaded at edge
  p+1 completes no access.

An access that the master begins at edge p or later (its setup phase sampled
at p or later) waits with ``pready`` at 0, and is taken when the reset ends
and performed once with its own response. Neither rule needs the
synchronizer's first flop, which feeds only the second.

The held address, control and data registers of the bridge have no reset.
They are qualified by the request level, so a request that the core side has
already seen is performed once in the core. After its reset the APB side
waits until the core has dropped its acknowledge before it starts a new
access.

Both resets
~~~~~~~~~~~

With both resets asserted, each domain behaves as described above. After
both are released, an APB access ends with ``pslverr`` = 1 until the APB side
sees the core out of reset, and is performed normally after that.

Minimum lengths
~~~~~~~~~~~~~~~

=========  ==================================================================
reset      minimum low time
=========  ==================================================================
rst_n      three ``pclk`` periods plus four core cycles, rounded up to whole
           core cycles (36 at the rated clocks, 33.9 ns)
presetn    30 ns (three ``pclk`` periods)
=========  ==================================================================

The APB side sees the assertion of ``rst_n`` through its own two-flop
synchronizer up to two core cycles and three ``pclk`` periods late, and a
request that it raises in that time reaches the core up to three core cycles
later. Such a request falls inside the core reset, and is never performed,
only if ``rst_n`` stays low for three ``pclk`` periods plus four core cycles
(33.8 ns at the rated clocks), which rounds up to 36 core cycles. This also covers the four edges that the core
needs for itself (two synchronizer stages, the ``tile_reset`` register and
one edge of reset in the tiles) and the three ``pclk`` periods that the APB
synchronizer needs to catch the reset at all.

``presetn`` needs two synchronizer stages and one edge of reset in the APB
domain, which is three ``pclk`` periods. The core does not need to see the
APB reset, since its side of the handshake follows the request level alone.

Data flow
=========

Frame
-----

The feeder counts a frame of 10 cycles, phases 0 to 9, and the counter is
reset to 0. Tests are issued in eight phases, one to each tile, and
launches and fills are taken in phases 4 and 9. Each ready output is a
register loaded one cycle ahead from the next phase and ``CTRL.enable``.
Every transfer reaches its SRAMs at the edge after the one that took it.
As the table shows, a read for a test and a write for a launch or fill
therefore never fall on the same SRAM edge.

=====  ==========  ====================  ==================================
phase  req_ready   ray_ready, tri_ready  SRAM edge ending this phase
=====  ==========  ====================  ==================================
0      1, tile 0   0                     write for the transfer of phase 9
1      1, tile 1   0                     read for the test of phase 0
2      1, tile 2   0                     read for the test of phase 1
3      1, tile 3   0                     read for the test of phase 2
4      0           1                     read for the test of phase 3
5      1, tile 4   0                     write for the transfer of phase 4
6      1, tile 5   0                     read for the test of phase 5
7      1, tile 6   0                     read for the test of phase 6
8      1, tile 7   0                     read for the test of phase 7
9      0           1                     read for the test of phase 8
=====  ==========  ====================  ==================================

``req_ready`` is 1 in an issue phase only while ``CTRL.enable`` is 1. Tiles
0 to 3 take the tests of phases 0 to 3, and tiles 4 to 7 those of phases 5
to 8. Each write phase is followed by an issue phase, so a request presented
to an idle port waits at most one cycle. With requests always valid, 1,000
tests are accepted in 1,250 cycles. Launches and fills go to different SRAMs
and can each be taken in both write phases, two of each per frame.

With ``NUM_FMA`` = 2 the frame is 15 cycles. Tests are then issued in the
even phases (tile k in phase 2k), launches and fills are taken in the odd
phases, and 1,000 tests take 1,875 cycles.

Test
----

A test is accepted at edge E0, where ``req_valid`` and ``req_ready`` are both
1, and the request port register takes ``req_slot`` and ``req_tri``.

* At E1 the ray store and the tmax store take the slot as read address and
  the five triangle SRAMs take the index. The slot's update flag is read, and
  an update written at the same edge is bypassed into the flag and the value.
* At E2 the read data is registered.
* At E3 the tmax is selected (the tmax store's value if the slot's flag is
  set, otherwise the launch tmax from the ray store), and the operand word is
  loaded into the operand bus register with ``op_start`` set for the tile
  that owns the phase. Its cull flag ``op_cull`` is the ray's stored flag
  AND NOT ``DEBUG.cull_disable``.
* At E4 the tile's port register takes the operand word.

The operand word carries the slot, the triangle ID, the three vertices, the
origin, the shear constants, the permutation, the cull flag and the tmax,
557 bits in all. The tile returns its record on a 200-bit result bus, and
result collection gathers the eight buses into the hit port registers. The
edges from E4 to the record are given in section Latency.

Launch and fill
---------------

A launch accepted at edge L0 is written into the ray store at edge L0+1, and
the slot's update flag is cleared at the same edge. A fill accepted at edge
L0 is written into the five triangle SRAMs at edge L0+1. A test reads its
SRAMs at E0+1, which comes after the write of every launch and fill accepted
at an earlier edge and before the write of any accepted later. A test
therefore sees every launch and fill accepted before it and none after it.

A launch accepted at edge L0 whose ``ray_kx``, ``ray_ky`` and ``ray_kz`` are
not a permutation of 0, 1 and 2 sets bit 0 of ``ERROR`` at edge L0+1. It is
stored all the same, and tests of
the slot run with the selection rule of section Operations of one test.

tmax update
-----------

An update is sampled at edge U, where ``tmax_valid`` is 1. At edge U+1 its
value is written into the low 32 bits of the tmax store at ``tmax_slot``
through the write mask, and the slot's update flag is set. When a launch and
an update of one slot are written at the same edge, the launch clears the
flag and wins.

A test accepted at edge E0 uses the update if the slot's flag is set as seen
at edge E0+1, and otherwise the launch tmax. An update sampled at edge E0 or
earlier is therefore seen by the test, and one sampled later is not. The
tmax value is sampled once, when the test is issued. An update applies to
whichever ray holds the slot when the update is written. At most one update
can be presented in a cycle, since the port has no ready output.

Arithmetic
==========

Number format
-------------

FP32 is IEEE binary32 with rounding to nearest, ties to even. An FP32
operand whose exponent field is 0 is taken as a zero of its own sign, and
its fraction is ignored. A rounded result below the normal range is flushed
to a zero of its own sign. Every NaN result is the canonical NaN
``0x7FC00000``.

Exact product
-------------

The exact product P is a 61-bit word ``{nan, inf, sign, E[9:0], sig[47:0]}``
with the value (-1)^sign x sig x 2^(E - 46), where E is a 10-bit two's
complement integer.

* A finite nonzero P has sig in [2^46, 2^48).
* A zero P has sig = 0 and E = 0, and its sign is the sign of the product,
  including the product sign s of the operation.
* An infinite P has inf = 1, sig = 0 and E = 0, and its sign is valid.
* A NaN P has nan = 1 and every other field 0.

For normal operands a = ma x 2^(ea - 150) and b = mb x 2^(eb - 150), where
ma and mb are the 24-bit significands, the product has sig = ma x mb and
E = ea + eb - 254. E then lies between -252 and 254, so P is never rounded,
flushed or saturated, and it covers every product of two FP32 numbers. An
FP32 addend c is brought into the same form with E = ec - 127 and
sig = mc x 2^23, or sig = 0 and E = 0 for a zero.

FMA unit operations
-------------------

======  ====  ==========================================  ====================
op      code  result                                      zero_exact
======  ====  ==========================================  ====================
FMA     0     r = round(s x a x b + c), c in FP32         from the exact sum
XP      1     P = s x a x b, exact                        0
FX      2     r = round(s x a x b + P), P from an XP      from the exact sum
======  ====  ==========================================  ====================

The product sign s is -1 when ``neg_product`` is 1 and +1 otherwise. With
``abs_b`` = 1 the sign bit of b is cleared before use. The unit's ``p_out``
carries P after an XP and is 0 after FMA and FX.

An exact nonzero sum x is rounded to 24 significant bits with unbounded
exponent, giving y. If abs(y) >= 2^128 the result is an infinity. If
abs(y) < 2^-126 the result is a zero with the sign of x. Otherwise the result
is y. The flush test is made on the rounded value.

When x is exactly zero and both terms are finite, the result is -0 only if
both terms are zeros and both are negative, counting the product sign with s
and the sign of c or P. Otherwise it is +0, as for IEEE rounding to nearest.

``zero_exact`` is 1 after FMA or FX exactly when the exact sum x is zero,
finite and not NaN. A flushed result therefore has ``zero_exact`` = 0 and
keeps the sign of its exact value.

The special cases are decided in this order:

1. The result is NaN (P has nan = 1 after XP) if an FP32 input that the
   operation uses is NaN, if the product is an infinity times a zero, if the
   P input has nan = 1, or if two infinities of opposite sign are added.
2. Otherwise the result is an infinity (P has inf = 1 after XP) if the
   product or the addend is infinite, with the sign of the infinite term.

Operations of one test
----------------------

The permutation maps each vertex and the origin onto the ray's axes. For a
point V, V_x is V[kx], V_y is V[ky] and V_z is V[kz], where a k value of 0
selects the x coordinate, 1 selects y, and 2 or 3 select z. The vertices v0,
v1 and v2 give A, B and C, and o is the ray origin. Sx, Sy and Sz are the
shear constants of the ray. The constant 1.0 is ``0x3F800000`` and -0 is
``0x80000000``.

======  ====  =====  =====  ========  ========  =====  ========================
name    op    a      b      c or P    neg_prod  abs_b  value
======  ====  =====  =====  ========  ========  =====  ========================
tAx     FMA   o_x    1.0    v0_x      1         0      A_x = v0_x - o_x
tAy     FMA   o_y    1.0    v0_y      1         0      A_y = v0_y - o_y
tAz     FMA   o_z    1.0    v0_z      1         0      A_z = v0_z - o_z
tBx     FMA   o_x    1.0    v1_x      1         0      B_x = v1_x - o_x
tBy     FMA   o_y    1.0    v1_y      1         0      B_y = v1_y - o_y
tBz     FMA   o_z    1.0    v1_z      1         0      B_z = v1_z - o_z
tCx     FMA   o_x    1.0    v2_x      1         0      C_x = v2_x - o_x
tCy     FMA   o_y    1.0    v2_y      1         0      C_y = v2_y - o_y
tCz     FMA   o_z    1.0    v2_z      1         0      C_z = v2_z - o_z
sAx     FMA   Sx     tAz    tAx       1         0      A'x = A_x - Sx A_z
sAy     FMA   Sy     tAz    tAy       1         0      A'y = A_y - Sy A_z
sAz     FMA   Sz     tAz    -0        0         0      A'z = Sz A_z
sBx     FMA   Sx     tBz    tBx       1         0      B'x = B_x - Sx B_z
sBy     FMA   Sy     tBz    tBy       1         0      B'y = B_y - Sy B_z
sBz     FMA   Sz     tBz    -0        0         0      B'z = Sz B_z
sCx     FMA   Sx     tCz    tCx       1         0      C'x = C_x - Sx C_z
sCy     FMA   Sy     tCz    tCy       1         0      C'y = C_y - Sy C_z
sCz     FMA   Sz     tCz    -0        0         0      C'z = Sz C_z
xU      XP    sCx    sBy              0         0      PU = C'x B'y
U       FX    sCy    sBx    PU        1         0      U = C'x B'y - C'y B'x
xV      XP    sAy    sCx              1         0      PV = -(A'y C'x)
V       FX    sAx    sCy    PV        0         0      V = A'x C'y - A'y C'x
xW      XP    sBx    sAy              0         0      PW = B'x A'y
W       FX    sBy    sAx    PW        1         0      W = B'x A'y - B'y A'x
uv      FMA   U      1.0    V         0         0      U + V
det     FMA   uv     1.0    W         0         0      det = (U + V) + W
t1      FMA   U      sAz    -0        0         0      U A'z
t2      FMA   V      sBz    t1        0         0      V B'z + t1
T       FMA   W      sCz    t2        0         0      T = W C'z + t2
D       FMA   tmax   det    -0        0         1      D = tmax abs(det)
======  ====  =====  =====  ========  ========  =====  ========================

The column neg_prod is the ``neg_product`` input of the unit. The names of
the table are the names of the operand buffer entries and of the values in
the reference model.

Hit decision
------------

The hit decision is made by comparators, not by the FMA units. The sheared
vertices are the points A' = (sAx, sAy), B' = (sBx, sBy) and C' = (sCx, sCy).
W belongs to the directed edge A' to B', U to the edge B' to C' and V to the
edge C' to A'. Comparisons are IEEE comparisons, in which +0 equals -0.

::

    sigma          = sign bit of det
    det_zero       = det is +0 or -0
    any_nan        = U, V, W, det, T or D is NaN
    topleft(P, Q)  = (Q.y > P.y) or (Q.y == P.y and Q.x < P.x)
    zero_ok(P, Q)  = topleft(P, Q) if sigma == 0, else topleft(Q, P)
    inside(e)      = zero_ok(edge of e) if zero_exact(e) is 1,
                     else (sign bit of e == sigma)
    Tp             = T with its sign bit inverted if sigma == 1, else T
    hit            = not any_nan and not det_zero
                     and inside(U) and inside(V) and inside(W)
                     and not (cull and sigma == 1)
                     and Tp >= 0 and Tp <= D

Only an exact zero goes to the top-left rule. A nonzero edge value that was
flushed keeps its exact sign and is judged by it. The rule is antisymmetric
in the direction of the edge and is oriented by the determinant. It decides
a zero edge value as for a ray moved by a tiny fixed offset (toward +x in the
sheared plane, toward +y on an edge parallel to x), so a ray that crosses a
closed mesh through an edge or vertex common to several triangles hits
exactly one of them, whether its neighbours are wound the same way or not. A
ray that touches the mesh only at a silhouette edge or vertex, whose
triangles lie on one side of it in the sheared plane, hits none of them or
two, as a ray moved off it slightly would.

Here cull is the operand word's flag ``op_cull``, which is the ray's cull
flag with ``DEBUG.cull_disable`` at 0 and 0 while ``DEBUG.cull_disable`` is 1
(section DEBUG register). With it set, a triangle whose determinant has its
sign bit set is a miss. The distance test compares T, corrected by the sign of the
determinant, against tmax x abs(det), so no division is needed. -0 >= 0
holds, so a hit at distance zero counts.

The record carries the hit flag, the slot, the triangle ID and the raw FP32
bits of T, det, U, V and W as computed, also for a miss. T is not sign
corrected.

Known limit
-----------

A triangle whose determinant in the sheared plane is below 2^-126 in
magnitude gives det = +0 or -0 after the flush and is a miss. Such a
triangle covers an area below 2^-127 in the sheared plane.

Tile
====

A tile starts a test at an edge n where ``op_start`` is 1, and its port
register takes the 557-bit operand word there. The test time t counts cycles
from the cycle after edge n, which is t = 0. A start may only come a
multiple of 10 cycles after the previous one since ``rst_sync`` was last 1,
so the port register holds the test from t = 0 to t = 9. A reset clears the
start history, so the first start after a reset may come at any edge. The permutation is applied between the port
register and the operand selects.

An operation issues at time t when its operands are selected into the
unit's input register, which takes them at the end of cycle t. The unit has
five registers, the input register, three middle stages and the result
register, so the result is in the result register in cycle t+5. The operand
buffer takes it at the end of cycle t+5, and it can be read from t+6.

Modulo schedule
---------------

===  =======  ======  ======  ======
t    residue  unit 0  unit 1  unit 2
===  =======  ======  ======  ======
0    0        tCx     tCz     \-
1    1        tBy     tBz     \-
2    2        tAy     tAz     \-
3    3        tBx     tCy     \-
5    5        tAx     \-      \-
6    6        sCx     sCz     \-
7    7        sBy     sBz     \-
8    8        sAy     sAz     \-
9    9        sBx     sCy     \-
13   3        \-      \-      xU
14   4        sAx     xV      \-
15   5        \-      xW      \-
19   9        \-      \-      U
20   0        \-      \-      V
24   4        \-      \-      W
25   5        \-      \-      t1
26   6        \-      \-      uv
31   1        \-      \-      t2
32   2        \-      \-      det
37   7        \-      \-      T
38   8        \-      \-      D
===  =======  ======  ======  ======

The residue is t modulo 10. Each unit uses each residue 0 to 9 once, so the
tests of successive starts never compete for a unit, and all three units are
busy in every cycle. The translates and every shear and scale but sAx read
the port register at t = 9 or earlier, before the next start can load it at
the end of t = 9. Sx is copied into the operand buffer at the end of t = 9
because sAx issues at t = 14. Every consumer issues at least six cycles
after its producer. The last operation issues at t = 38, and T and D can be
read at t = 44, which is the schedule length. The table check
``checks/check_schedule.py`` reads this table with the option
``--port-copy sx``, verifies every dependence and residue and prints
``schedule length 44``.

The edge functions hold different products exact, and U and V hold opposite
terms. With two units this lets xU and xV both read the sheared value sCx
at t = 14 and gives a schedule one cycle shorter than with the same term
held in both. The three-unit schedule keeps the same assignment.

=====  ===================  ==================
edge   held exact by XP     added by FX
=====  ===================  ==================
U      +C'x B'y             -C'y B'x
V      -A'y C'x             +A'x C'y
W      +B'x A'y             -B'y A'x
=====  ===================  ==================

Schedule with two units
~~~~~~~~~~~~~~~~~~~~~~~

``NUM_FMA`` remains a parameter of ``rtu_pkg``. With ``NUM_FMA`` = 2 the
tile uses the table below, with a frame of 15 cycles and a schedule length
of 45. Every operation that reads the port register issues at t = 14 or
earlier, so Sx needs no copy. The design is built and tested with
three units.

===  =======  ======  ======
t    residue  unit 0  unit 1
===  =======  ======  ======
0    0        tAy     tCx
1    1        tAz     tBz
2    2        tBy     tCz
4    4        tAx     \-
6    6        tBx     tCy
7    7        sAy     sAz
8    8        sBy     sCx
10   10       sAx     \-
12   12       sCy     sCz
13   13       sBx     sBz
14   14       xU      xV
19   4        \-      xW
20   5        U       V
25   10       \-      W
26   11       uv      t1
33   3        det     t2
39   9        D       T
===  =======  ======  ======

Operand buffer
--------------

The operand buffer holds one register for every value of a test
(``buf_<value>_reg``). A value written at the end of cycle w can be read
from w+1 to w+10, because the next test writes the same register at the end
of w+10. A value that is needed later is passed on once a frame into
further registers, which is modulo variable expansion. Each further
register is loaded from the one before at the end of cycle w+10 (w+20 for
the next one, and so on), the edge at which the register before it takes
the next test's value, so a value written at w stays readable up to
w+20 in its copy and up to w+30 in its final register. These registers are
``buf_<value>_copy_reg``, ``buf_<value>_second_copy_reg`` and
``buf_<value>_final_reg``. The exact products PU, PV and PW are held as
61-bit entries.

The values in the table below are held past the frame in which they are
written. The column written gives the test time at whose end the first
register is loaded, and last read the latest test time at which the value
is used. Sx comes from the port register into ``buf_sx_reg``, and tmax, id,
slot and cull come from the port register at the end of t = 9.

======================  ============  ==========  ==============================
value                   written       last read   registers
======================  ============  ==========  ==============================
Sx                      9             14          buffer
sBy                     12            24          buffer and copy
sBz                     12            31          buffer and copy
sAz                     13            25          buffer and copy
sCz                     11            37          buffer, copy and final
U                       24            45          buffer, copy and final
V                       25            45          buffer and copy
W                       29            45          buffer and copy
zero flags of U, V, W   24 to 29      44          buffer and copy
top-left flags          20            44          buffer, copy and final
tmax                    9             38          buffer, copy and final
id, slot, cull          9             45          buffer, copy, second copy and
                                                  final
======================  ============  ==========  ==============================

The six top-left flags are topleft(P, Q) and topleft(Q, P) for the three
edges. They are taken from the sheared values at t = 20, the first cycle in
which all six values are held, because sAx is written at the end of t = 19.

With ``NUM_FMA`` = 2 a value can be read from w+1 to w+15. The values that
then need a copy are sCz, U, V, W, the zero flags of U and V, the top-left
flags (taken at t = 19) and tmax, each loaded at the end of w+15. id, slot and cull get a copy and a final
register.

Compare and output
------------------

The hit decision is computed in cycle t = 44 and stored in the compare
register at the end of t = 44. The tile output register takes the hit flag
and the record fields at the end of t = 45, that is at edge n+46, and
``res_valid`` is 1 in the one cycle after it. While ``res_valid`` is 0 every
result output is 0, so the top can combine the tiles by OR. ``rst_sync``
clears the start history and ``res_valid``.

Latency
=======

=====  ======================================================================
edge   event
=====  ======================================================================
E0     The test is accepted. The request port register takes slot and index.
E1     The ray store, the tmax store and the triangle SRAMs take the read
       address. The update flag is read with bypass.
E2     Read register.
E3     tmax select, operand bus register, ``op_start``.
E4     Tile port register. The test time t = 0 starts after this edge.
E49    Compare register, at the end of t = 44.
E50    Tile output register.
E51    First OR stage, tiles 0 to 3 and tiles 4 to 7.
E52    Second OR stage.
E53    Hit port registers. ``hit_valid`` is 1 in the cycle after E53.
=====  ======================================================================

The record of every test appears 53 edges after its acceptance. A request
whose first valid cycle ends at E0, so that it is accepted at once, has its
record 54 cycles after that cycle. A request that waits one cycle has it 55
cycles after its first valid cycle. The limit from a request's first valid
cycle to its record is 64 cycles.

With ``NUM_FMA`` = 2 the tile output register is loaded at E51 and the hit
port registers at E54, one edge later than above.

SRAMs
=====

=======================  =================  =========  ======================
instance                 macro              words      ports
=======================  =================  =========  ======================
``u_ray_store``          fakeram7_64x256    64 x 256   one port
``u_tmax_store``         fakeregfile_64x64  64 x 64    one read, one masked
                                                       write
``u_tri_store_0`` to 4   fakeram_256x64     256 x 64   one port
=======================  =================  =========  ======================

The macros have no reset, and their contents are unknown after power-up. A
behavioural model of each macro is kept with the RTL for simulation and is
never read by synthesis, because the kit ships none with the right ports.

Ray store word
--------------

=========  ==========
bits       field
=========  ==========
31:0       org_x
63:32      org_y
95:64      org_z
127:96     sx
159:128    sy
191:160    sz
223:192    tmax
225:224    kx
227:226    ky
229:228    kz
230        cull
255:231    0
=========  ==========

Triangle buffer
---------------

=========  ==========  ==========
SRAM       bits 31:0   bits 63:32
=========  ==========  ==========
store 0    v0_x        v0_y
store 1    v0_z        v1_x
store 2    v1_y        v1_z
store 3    v2_x        v2_y
store 4    v2_z        id
=========  ==========  ==========

tmax store
----------

The tmax store holds an update in bits 31:0 of the slot's word. Every write
sets the write mask on the low 32 bits. A read and a write of one address at
the same edge return the old word, which is why the feeder bypasses an
update written at a test's read edge. Next to the store, 64 flops mark the
slots that hold an update.

APB register map
================

The registers are in the core clock domain. The APB side of the bridge takes
an access in its access phase (``psel`` and ``penable``), loads the held
address, direction and data registers and then raises a request level. The
core side synchronizes the level with two flops and performs the access once,
on the rising edge of the synchronized level. It holds the read data and the
response in registers and raises an acknowledge level. The APB side
synchronizes the acknowledge with two flops, completes the access with
``pready`` = 1 for one cycle and drops the request, and the core drops the
acknowledge when it sees the request low. This four-phase handshake carries
one access at a time, and ``pready`` is 0 while it runs.

The core's reset status (``rst_sync2``) is synchronized into the APB domain
in the same way. While that status shows the core in reset, the APB side
raises no request and ends every access with an error, also one that is
waiting for the acknowledge. The core side keeps its delayed copy of the
synchronized request level up to date during its own reset, and performs an
access only on a rise that it sees outside the reset. A request that rises
while the core is in reset is therefore never performed, and the APB side
ends it with an error once it sees the reset. The minimum length of
``rst_n`` in section Minimum lengths allows for the time that the reset
takes to reach the APB side.

The address is a 12-bit byte address of 32-bit registers.

======  ============  ======  ==========  ==================================
offset  name          access  reset       content
======  ============  ======  ==========  ==================================
0x000   ID            RO      0x52545502  identifier
0x004   CTRL          RW      0x00000001  bit 0 enables test acceptance
0x008   ERROR         W1C     0x00000000  bit 0 illegal permutation at a
                                          launch, sticky
0x00C   DEBUG         RW      0x00000000  bit 0 ``cull_disable``
0x010   TEST_COUNT    RO      0x00000000  tests accepted
0x014   HIT_COUNT     RO      0x00000000  records with ``hit_flag`` = 1
0x018   LAUNCH_COUNT  RO      0x00000000  launches accepted
0x01C   FILL_COUNT    RO      0x00000000  fills accepted
0x020   COUNT_FREEZE  RW      0x00000000  bit 0 ``freeze``: the four
                                          counters hold (release 1.3)
======  ============  ======  ==========  ==================================

``ID`` reads 0x52545501 in release 1.0, 0x52545502 in releases 1.1 and 1.2
and in the base of release 1.3 (``rtu_top_spare``), and 0x52545503 after the
metal-only change of release 1.3 (``rtu_top_metal``). ``DEBUG`` exists from
release 1.1 on and ``COUNT_FREEZE`` only in ``rtu_top_metal``; where a
register does not exist, an access to its address ends with ``pslverr`` = 1.

The counters are 32 bits wide and wrap. Unused bits read 0. An access to any
other address, or a write to a read-only register, ends with ``pslverr`` = 1
and ``prdata`` = 0 and has no effect. When the core performs a write of 0 to
``CTRL.enable``, the feeder uses the new value for the next ready it
computes, so ``req_ready`` is 0 from the second cycle after that edge.

DEBUG register
--------------

``DEBUG.cull_disable`` lets the driver switch culling off for every ray
without relaunching rays, for example to check the winding order of a mesh.
While it is 1, every test is judged as if its ray's cull flag were 0. The
flag stored with the ray does not change, so clearing the bit restores
culling for every ray. The core reset clears the bit, and the APB reset does
not. The other bits of ``DEBUG`` read 0 and ignore writes, and bits 31:1 of
``CTRL`` still have no effect.

A test takes the bit when its operand word is loaded at E3. A write that the
core performs at core edge w is seen by exactly those tests whose ``op_cull``
register is loaded after w, that is, by every test accepted at edge w-2 or
later. At the ports, a test accepted at or before the rising edge of
``pclk`` that begins the write's access phase takes the old value, and one
accepted at or after the edge at which the access completes (``pready`` = 1)
takes the new value. Tests accepted between those two edges can take either
value, because the access crosses into the core clock domain in between.
Every test has exactly one of the two outcomes.

An access that the APB reset abandons is performed once or not at all,
because the core side performs an access only on the rise of the
synchronized request level (section APB reset). After such a reset, a read
of ``DEBUG`` gives the value that every later test takes.

Floorplan and clocking
======================

Tile floorplan
--------------

The three-unit tile synthesized to 2,789 um2 of cell area (17,796 cells).
The core is sized from the area that placement reaches, which the first
layouts of the tile measured. Every flop becomes a scan flop (SDFH in place
of DFFHQN, 0.073 um2 more each), which adds 11.6% to the synthesized area,
and the port buffers and the buffers of timing-driven placement add another
4.9%, so the placed cells take 1.166 times the synthesized area, 3,251 um2.
At 58% utilization that asks for 5,606 um2. The core is 93.04 um by
60.48 um (224 rows of 0.27 um), 5,627 um2, inside a die of 97.36 um by
62.64 um, and the placed cells fill 57.8% of it (58.2% with the tap cells).
The clock tree, the scan enable tree and the hold buffers come after
placement and bring the routed tile to 62.5% (62.9% with the tap cells).

.. table:: Cell area of the tile by step, tap cells left out (run clean-3)

   ========================================  ======  =====  ==========
   step                                      cells   um2    of synthesis
   ========================================  ======  =====  ==========
   synthesis                                 17,796  2,789  100.0%
   placed: scan flops, port buffers and      19,282  3,251  116.6%
   timing-driven buffers
   routed: clock tree, scan enable tree,     22,265  3,517  126.1%
   hold buffers and repair
   ========================================  ======  =====  ==========

The tile is wider than tall. Operands enter on the west edge and results
leave on the east edge. The pins are in bit order, so bit i of every
operand word enters in the same row band, and the datapath runs west to east
through the input port registers, the operand buffer, the FMA stage
registers, the compare logic and the output port registers. With 32 bands of
1.89 um each, a band carries one bit of each of the 17 operand words on
about 39 M4 tracks. The narrow fields (slot, permutation and cull) follow
the same rule, so the lowest bands carry a few more pins. ``clk``,
``rst_sync`` and the scan pins are also on the west edge.

A placement script puts the port registers (``in_*_reg``, ``out_*_reg``),
the operand buffer (``buf_*_reg``) and the FMA stage registers
(``stage1_*`` to ``stage5_*``) at computed sites in bit-ordered slices, at
least 85% of the tile's flops. Each group of registers takes a block of
columns two flop widths apart, and the logic in front of it gets a share of
the remaining width in proportion to its area. In the port registers, the
operand buffer and the output registers bit i stays in band i. In the
pipeline stages a band takes no more bits than the group's columns hold, and
a bit whose band is full goes to the nearest band with room, so the flags of
the three units do not pile up in the middle band. The script stops if the
blocks do not fit in the core. Inside the operand buffer, the words loaded
from the ports take the west columns and the words that the units write back
the east ones, next to the pipeline. A check after routing compares every
scripted register with its site. The tile routes on M2 to M6 and keeps M1
for the cells' pins and rails.

Top floorplan
-------------

The eight tiles stand in one column in R0, ``u_tile_0`` at the north to
``u_tile_7`` at the south, with plain channels of 10.128 um between them
(10 um rounded up so that every tile's M4 and M6 pins stay on their
tracks). The column is 8 x 62.64 + 9 x 10.128 = 592.2 um tall with a
channel above and below it, 592.65 um in whole rows. The top's die is
196.94 um by 596.97 um: the widest SRAM (33.25 um) and its halo, about 36 um
of feeder, the tile (97.36 um) and a 24 um strip for result collection.

The SRAMs stand in one column west of the tiles. Their pins are all on the
west edge of each macro (M4), so the macros are mirrored to face east. The
stack is 46.8 + 28.0 + 5 x 42.0 = 284.8 um tall, about half the tile column,
and the widest macro is 33.25 um. The feeder lies between the SRAM column
and the tiles. Its operand bus register sits at the vertical centre, and the
bus runs north and south along the tiles' west edges, so the farthest
operand pin is about 300 um from it. Result collection runs along the
tiles' east edges, with a first OR stage beside each half of the column and
the hit registers at the middle of the east edge. The tmax update path
enters on the east and crosses the column in the channel between
``u_tile_3`` and ``u_tile_4``, which is at the vertical centre. The APB
logic sits at the north edge. The top routes on M1 to M7 and crosses a tile
only on M7.

Power grid
----------

================  =============================  ============================
level             grid                           supply pins
================  =============================  ============================
tile              M1 and M2 rails, M5 and M6      M6
                  straps at 5.4 um
top               M1 and M2 rails, M7 straps at   M9
                  10.8 um over tiles and
                  macros, M8 at 5.4 um, M9 at
                  10.8 um, a grid of M5 and M6
                  over every SRAM
================  =============================  ============================

The static IR drop budget is 3% of the supply, split as 1% inside the tile
and 2% in the top's grid, because the drops of the two levels add. At the
typical 0.7 V supply that is 7 mV and 14 mV. The top is analysed with each
tile's power from the tile's own workload run and with each SRAM's power
from its Liberty view at the workload's activity plus 4 mW for each macro,
which the limits add. The SRAMs' figures rest on typical-only views and are
estimates.

An SRAM's supply pins are M4 stripes across its width at a pitch of
0.768 um. The grid over each SRAM is laid out from these pins, which the
script finds in the macro's view. M5 straps of both nets cross every stripe
at 1.08 um, and M6 straps over every second stripe carry the current
sideways to the M7 straps. Each grid reaches as far past its macro as it
takes for its M6 straps to cross a whole M7 strap of each net, 10.8 um plus
one strap width in all, so every SRAM is fed by both nets whatever its width
and place. The tmax store, 8.36 um wide and the largest load at 14 mA, sets
the densities. M8 runs at half the M7 pitch, so that each M7 strap over the
memories is fed every 5.4 um. M8 carries no signals, because the top routes
on M2 to M7.

Clocking
--------

``clk`` enters on the west edge of the top. The top's tree drives its own
registers, the SRAMs' clock pins and the eight tiles' ``clk`` pins, and each
tile has its own tree from its west-edge ``clk`` pin. The top's tree allows
for the insertion delay that the tile's timing views give, so that a tile's
registers are clocked with the top's registers. ``pclk`` has a small
tree at the north edge. Clock gates (``rtu_clock_gate``) on the tile's port
register and operand buffer entries use their load enables.

Routing and ECO
---------------

Global routing in the tile keeps the platform's reserve of 25% of the
tracks on M2 and M3, which reach the cells' pins, and 15% on M4 and above,
which carry the traffic between register blocks. Every register column of
the tile cuts M2, because the scan flop has M2 of its own, so M4 and M6
carry the east-west traffic across the columns. The tile's global route
takes every net alike, without priority for timing. The top's rows are only
7% full, so the top keeps 15% on every layer.

All eight tiles take their operands at the tile column's west edge, and the
operand trees' trunks run up and down the feeder beside it. No rows stand
in the 2 um strip along that edge nor in the first 5 um of each channel, so
the last buffer of a tree stands in the feeder at its pin's height and
reaches the pin straight on M4 or M6. The via stacks from the rails to the
top's M7 straps are two cuts wide, which leaves most of M3 and M5 under
each strap to the trunks. The
router's own cures of crosstalk on nets into hardened blocks are off, because
sign-off holds slew, capacitance and fanout, which repair keeps without them, and at
the top they placed some 13,000 buffers in front of the tiles' inputs.

An ECO stage follows detailed routing at both levels. It extracts the routed
wires at the slow and fast corners, repairs slew, capacitance and fanout
where a limit is broken, setup with 5 ps of margin and hold with 8 ps in
both modes at both corners, and reroutes only the nets that it touched. Its
record lists the slacks before and after and the cells that it changed, and
no change is a valid outcome.

Tile port budgets
-----------------

The tile is timed alone with port budgets that follow from the top's wiring.
A budget is counted from the mean clock arrival at the registers. A cycle
of 941.2 ps less 28 ps of setup uncertainty leaves 913 ps for every path
between a top register and a tile register.

=====================  ============  ============
ports                  max           min
=====================  ============  ============
op_* and rst_sync in   450 ps        5 ps
scan_in* in            450 ps        -10 ps
res_* out              450 ps        20 ps
=====================  ============  ============

On ``op_*`` the 450 ps outside the tile carry the clock-to-output of the
operand bus register, about 90 ps for a DFFHQN at the slow corner, and up
to about 300 um of buffered bus. A repeated M5 wire costs about 70 ps per
100 um at the slow corner (a buffer stage of about 50 ps every 100 um and
17 ps of wire at 19 ohm/um and 0.17 fF/um), so the bus takes about 210 ps.
The rest covers the fan-out to eight tiles, skew and detours through the pin
bands. The 463 ps inside the tile carry the input wire to the port register
slice and its setup, and leave room for hold buffers.

On ``res_*`` the 450 ps outside the tile carry the wire from the east pins
to the first OR stage, at most about 140 um beside a half column of four
tiles (about 100 ps), and the OR gates and setup of that stage. Inside, the
output register sits at the east edge, and its clock-to-output and the short
wire to the pin use a small part of the 463 ps.

The minimum budgets lie under the earliest arrivals that flat timing of the
routed top finds at the tile's pins at the fast corner, so that the tile
alone never assumes a later input than the top delivers. The tile's port
registers are clocked up to about 40 ps after the mean of the top's own
registers, since the top balances the tiles' clock pins to the insertion
delay of the tile's views. The operand bus register's clock-to-output of
about 26 ps and the bus wire put the earliest ``op_*`` bit about 13 ps after
the clock at the tile's port registers (flat timing of top-final-4). A
tile's ``scan_in`` comes from the top's scan port, whose minimum budget is
0 ps from the top's mean, through two buffers, and reaches the tile about
5 ps before the clock does. Each minimum keeps about 5 ps below these
figures. On ``res_*`` the 20 ps stand for the least delay of the wire and OR
gate in front of the first OR stage, and flat timing finds 59 ps of hold
slack there.

Scan
====

The top has 20 scan chains. Chain 2k + j (k = 0 to 7, j = 0 or 1) is chain j
of ``u_tile_k``, chains 16 to 18 hold the top's own core clock flops, and
chain 19 holds its APB clock flops. The top RTL wires ``scan_in[2k+j]`` to
``u_tile_k.scan_in[j]`` and ``u_tile_k.scan_out[j]`` to ``scan_out[2k+j]``.
In the RTL the tile ties its ``scan_out`` low, ``scan_out[19:16]`` are tied
low at the top and ``scan_in`` is unread. The chains are inserted in the
layout.

Flops are swapped for SDFH scan flops after the floorplan. The chains are
stitched by location after a first global placement, separately for each
clock domain, and the two chains of a tile differ in length by one flop at most
(2,217 and 2,218). The clock
gates' test enable is wired to ``scan_en``, so every gated register shifts.
No chain ends on the first stage of a synchronizer. The kit's scan flop has
an inverted output only, so the data may be inverted from one flop of a
chain to the next.

Number of FMA units
===================

``NUM_FMA`` is 3, with a latency L of five stages. A test has 30 operations,
so three units start one test every 10 cycles with every unit busy in every
cycle, and eight tiles accept eight tests every 10 cycles. The schedule is
44 cycles long, which puts the record 54 cycles after a request against the
limit of 64. Two units would start a test every 15 cycles, which still meets
the required rate, and the schedule for two units is kept in section
Schedule with two units.

The plan estimated 26,000 cells per tile and 12,000 of the top's own, about
220,000 placed cells in all. The locked size of a tile is 52,000 cells and
that of the top's own logic 24,000, twice those estimates, and a synthesized
netlist may hold up to 1.5 times the locked size. The layouts give the
counts in section Cell counts, which replace the estimates.

The first synthesis of the tile gave the counts below. The plan sets
``NUM_FMA`` to the value whose tile comes nearer the estimate, and that is 3.
The third unit is not idle logic: it raises the rate from eight tests every
15 cycles to eight every 10 and shortens the schedule by one cycle. The
first synthesis of the top gave 8,705 cells of its own against the planned
12,000. These counts are taken from synthesis, before scan insertion, clock
tree synthesis and repair, which add cells.

=========  ======  =====  =======
NUM_FMA    cells   flops  planned
=========  ======  =====  =======
2          13,475  3,634  26,000
3          17,796  4,435  26,000
=========  ======  =====  =======

Cell counts
-----------

The placed cells of the final layouts (run clean-3), without filler, decap
and tap cells and without macros, are the design's sizes: 22,265 in each
tile and 23,887 in the top, 202,007 in all. ``make cell-accounting`` gives
the classes and ``make hold-paths`` where the hold buffers lead.

.. table:: Placed cells by class (run clean-3)

   ===========================  ======  ======  ====================
   class                        tile    top     cause
   ===========================  ======  ======  ====================
   logic                        13,213   5,785  synthesis
   flops                         4,435   2,926  synthesis, as scan
                                                flops
   clock gates and tie cells        66     121
   clock tree                      330     220
   scan enable tree and scan       205     135
   port buffers
   repeaters and resizing        1,541  10,419  see below
   hold buffers                  2,475   4,281  see below
   total                        22,265  23,887
   tap cells (not counted)         787  10,888
   ===========================  ======  ======  ====================

At the top the repeaters are the largest class. The operand bus runs from
one register in the feeder to the pins of eight tiles, up to about 300 um
away, and every one of its 559 bits needs a buffered tree. Timing-driven
placement builds these trees, and they account for most of the 10,419
cells. Of the top's hold buffers, 2,729 lead to the SRAMs' inputs, whose
hold requirement is the largest in the design (356 of them to logic as
well), 903 to flops' D inputs, 526 to logic alone and 123 to scan inputs.
Of the tile's, 1,458 lead to D inputs, 962 to scan inputs from one flop's
QN to the next flop's SI and 55 to both logic and scan inputs. The top's tap
cells are many because its core is 592 um tall and the taps stand in every
row.

Release 1.1
===========

Release 1.1 adds ``DEBUG.cull_disable`` to release 1.0 as a functional
change on the signed-off layout of the top. It differs from 1.0 in these
points:

=================  ===========================  ===============================
item               1.0                          1.1
=================  ===========================  ===============================
``ID`` (0x000)     0x52545501                   0x52545502
``DEBUG`` (0x00C)  not mapped, access ends      RW, reset 0, bit 0
                   with ``pslverr`` = 1         ``cull_disable``
``op_cull``        ray's cull flag              ray's cull flag AND NOT
                                                ``DEBUG.cull_disable``
=================  ===========================  ===============================

No port, pin, SRAM or tile changes, and ``CTRL`` keeps its meaning. The
change adds one register (``u_regs.debug_cull_disable``) in the core domain
and changes the next state of ``u_feeder.op_cull`` and of the bridge's held
response (``u_apb_bridge.response_data[0]``, ``response_data[1]`` and
``response_error``). The APB bridge needs no new register.

ECO of release 1.1
------------------

Release 1.1 is made on the routed top of release 1.0 after its ECO stage,
with the tiles, SRAMs, ports, pins, outline, placement and clock tree kept.
The patched top is synthesized as in 1.0. An endpoint (register input, macro
input or output port) has changed where random values of the registers,
ports and macro outputs give it another value in the two syntheses, or, for
a cone that synthesis merely restructured, where a solver finds inputs that
tell the two apart. Four register inputs have changed and one register is
new. Their cones are copied into the start database down to registers,
ports, macro pins and gates whose whole cone is unchanged, and the gates of
the old cones that no longer drive anything are removed.

The new cells are placed with every start cell locked, and nothing else is
resized. Hold on the changed register inputs and on the scan link is kept
8 ps clear at both corners on the extracted wires, as in the ECO stage of
release 1.0, with buffers inserted in front of the named pins where needed.
``u_regs.debug_cull_disable`` is clocked from the nearest leaf of the core
clock tree and is inserted into the nearest scan link of the core clock
domain, so one of chains 16 to 18 is one flop longer. A whole-design repair
of the result at the margins of the 1.0 ECO stage must find nothing to do.

The sign-off bounds the size of the change by these goals:

==================  =====  =====================================================
figure              bound  reason
==================  =====  =====================================================
``cells_added``     50     40 gates of the new cones and the register, and room
                           for 9 hold buffers
``cells_removed``   15     13 gates of the old cones and 2 more
``cells_moved``     0      start cells are locked
``cells_resized``   0      start cells are kept from resizing
``nets_rerouted``   150    124 nets of the patch (41 new, 70 with new pins, 13
                           removed) and the router's neighbours
==================  =====  =====================================================

Speed grade 1.125 GHz
=====================

The 1.125 GHz grade is the same function laid out again for a core clock of
888.889 ps. Its tile is synthesized from the RTL of release 1.0 and its top
from the sources of release 1.1 (``ID`` 0x52545502, with ``DEBUG``), afresh
rather than by an ECO, so ``u_regs.debug_cull_disable`` is an ordinary scan
flop. Latency and throughput are counted in cycles and do not change: 55
cycles from request to record (48.9 ns) and 1,249 cycles for 1,000 tests.
The levels are signed off as ``rtu_tile_fast`` and ``rtu_top_fast``.

Both levels keep the outline, core, pins and pin order of release 1.0
(97.362 x 62.64 um and 196.94 x 596.97 um), and the top keeps every SRAM and
tile at its place and orientation of 1.0. A chip's floorplan and routing
therefore take either grade unchanged. The timing views differ, and a chip
on the faster clock balances its tree to the fast views.

=====================================  ====================  ====================
item                                   1.0625 GHz            1.125 GHz
=====================================  ====================  ====================
``core_clk`` period in ``func``        941.176 ps            888.889 ps
top register to tile register, less    913 ps                861 ps
28 ps of setup uncertainty
bound of the resets and of the APB     941.176 ps            888.889 ps
crossings (``set_max_delay``)
minimum low time of ``rst_n``          36 cycles (33.9 ns)   38 cycles (33.8 ns)
tile ``op_*`` input budget             450 ps                620 ps
=====================================  ====================  ====================

Every other constraint is that of release 1.0: the shift mode and ``pclk``
at 10 ns, the uncertainties, the port budgets of the top, the IR drop limits
and the routing layers.

Reset length
------------

The rule of section Minimum lengths, 30 ns plus four core cycles, gives
33.56 ns at 888.889 ps, which rounds up to 38 core cycles (33.8 ns). 36
cycles would be only 32.0 ns. The testbench of the grade holds ``rst_n`` low
for 38 cycles.

Tile port budgets at 888.889 ps
-------------------------------

The budgets follow the fast top's wiring as flat timing finds it on the
routed layouts (``make tile-port-arrival``, run top-fast-1). Each figure is
counted from the mean clock arrival at the tiles' registers, at the slow
corner for the latest and the fast corner for the earliest arrival.

=====================  ============  ============  ===============================
ports                  max           min           measured at the tiles' pins
=====================  ============  ============  ===============================
op_* in                620 ps        5 ps          latest 593 ps, earliest 10.6 ps
rst_sync in            450 ps        5 ps          latest 354 ps
scan_in* in            450 ps        -10 ps        as in release 1.0
res_* out              450 ps        20 ps         392 ps used outside
=====================  ============  ============  ===============================

The operand bus reaches the far tiles 593 ps after the clock, through the
buffered tree from the feeder's register to eight tiles. The 450 ps of
section Tile port budgets understate this wiring, on the layouts of release
1.0 too (595 ps), and at 1.0625 GHz flat timing meets those paths with
+162.9 ps, because the port registers sit right behind the tile's pins. The
grade gives ``op_*`` 620 ps, which leaves 241 ps inside the tile for the
wire to the port registers, their setup and hold buffers. ``rst_sync``
arrives 354 ps after the clock and keeps 450 ps, which is the least budget
that the tile's sign-off takes for any input. On ``res_*`` the tile's output
buffers switch at most 172 ps after the clock, and the wire and OR stages
beyond the pins use 392 ps with their setup, within the 450 ps. The same
measure on top-fast-4 with tile-fast-4 gave 586 ps on ``op_*``, 372 ps on
``rst_sync`` and 410 ps beyond the result pins, all within the budgets, and
the earliest operand bit 18.2 ps after the clock at the fast corner. On the
layouts of release 1.2 (top-fast-5 with tile-fast-6) it gives 616 ps on
``op_*``, 4 ps inside the budget, 317 ps on ``rst_sync``, the tiles' result
buffers at most 191 ps after the clock with 275 ps of setup slack beyond
the pins, and the earliest operand bit 12.3 ps after the clock at the fast
corner; flat timing of the top with its tiles meets every path through
those pins.

Threshold voltages and chains
-----------------------------

Synthesis maps each level at its own period and chooses SLVT cells where a
cone needs them, and the layout's repair swaps more. Both stay far below
the limit of 28% of the cells at each level.

=========================  ==========  ==========
level                      1.0625 GHz  1.125 GHz
=========================  ==========  ==========
tile, SLVT share           7.9%        11.4%
top, SLVT share            1.5%        1.9%
tile, scan chains          2,217 and   2,217 and
                           2,218       2,218
top, chains 16 to 18       954, 955,   955 each
                           955
top, chain 19              52          52
=========================  ==========  ==========

The fast top is stitched with ``u_regs.debug_cull_disable`` among the other
core clock flops, so its chains 16 to 18 are balanced. In release 1.1 the
ECO put that flop into chain 16.

Release 1.3
===========

Release 1.3 is a new base revision of the 1.0625 GHz grade that holds spare
cells in both levels, and a first change of function made on it in metal and
via layers only. Releases 1.0, 1.1 and 1.2 stay as released beside it.

=====================  ==================  ====================================
sign-off name          level               function and start
=====================  ==================  ====================================
``rtu_tile_spare``     tile                RTL of release 1.0, synthesized and
                                           laid out afresh at 941.176 ps with
                                           spare cells
``rtu_top_spare``      top, base           sources of release 1.1 (``ID``
                                           0x52545502, ``DEBUG``), synthesized
                                           and laid out afresh at 941.176 ps
                                           with spare cells, on the views of
                                           ``rtu_tile_spare``
``rtu_top_metal``      top, ECO            the base with ``COUNT_FREEZE`` and
                                           ``ID`` 0x52545503, changed in metal
                                           and via layers only
=====================  ==================  ====================================

Both levels keep the outline, core, pins and pin order of release 1.0, and
the top keeps every SRAM and tile at its place and orientation of 1.0. The
metal-only change keeps every cell of the base at its place, fill included.

Spare cells
-----------

Spare cells are placed after global placement, before the scan chains are
stitched and the clock tree is built, in clusters of a fixed mix. The mix
follows the 40 gates that the ECO of release 1.1 added, mapped onto
two-input gates:

=========================  =====  ============================================
1.1 ECO gates              count  as spare gates
=========================  =====  ============================================
INV                        10     10 INV
AND2, AND3, AND4           15     22 NAND2, 12 NOR2, 8 INV
AO and OA complex gates    9      9 AOI22 or OAI22, 9 INV
NAND2, OAI22               3      2 NAND2, 1 OAI22
=========================  =====  ============================================

Inverters, NAND2 and NOR2 make up about 37%, 33% and 16% of that patch, and
one cluster of 12 gates holds them in about that ratio, with a mux, a buffer,
a flop and the two tie cells:

==========================  =====  =========================================
cell                        count  use
==========================  =====  =========================================
``NAND2x1_ASAP7_75t_L``     4      ``spare_c<k>_nand<i>``
``NOR2x1_ASAP7_75t_L``      2      ``spare_c<k>_nor<i>``
``INVx1_ASAP7_75t_L``       4      ``spare_c<k>_inv<i>``
``AOI22x1_ASAP7_75t_L``     1      ``spare_c<k>_aoi0``
``OAI22x1_ASAP7_75t_L``     1      ``spare_c<k>_oai0``
``AO22x1_ASAP7_75t_L``      1      ``spare_c<k>_mux0``, the 2:1 mux with an
                                   inverter on its select
``BUFx2_ASAP7_75t_L``       1      ``spare_c<k>_buf0``
``SDFHx1_ASAP7_75t_L``      1      ``spare_c<k>_flop0`` on ``clk``
``TIEHIx1_ASAP7_75t_L``     1      ``spare_c<k>_tiehi``, net ``spare_c<k>_high``
``TIELOx1_ASAP7_75t_L``     1      ``spare_c<k>_tielo``, net ``spare_c<k>_low``
==========================  =====  =========================================

The library has no 2:1 mux cell, so ``AO22`` stands in for it. The inputs
of NAND2 and OAI22 are tied to the cluster's tie-high cell and every other
input to its tie-low cell, and the outputs stay open. Gates and tie cells
are dont_touch, so no repair or resizing takes them. The flop is not
dont_touch, because the tree builder stops on one. It is a sink of its
clock's tree, its data input is tied low, and it is stitched into a scan
chain of its clock domain, so an ECO that uses it changes neither the tree's
sinks nor a chain. The two clusters beside the APB bridge also hold
``spare_c<k>_apbflop0`` on ``pclk``, in the APB domain's chain 19, for a
register that needs write data that the bridge no longer holds. An ECO that
uses one names it in its configuration's crossing table.

Clusters lie on a regular grid over the core and, closer together, around
the registers of the logic that ECOs touch most often. A grid point with no
free place within a third of the grid pitch (macro halos, missing rows,
scripted register columns) is left out. At the top a grid point is also
left out where no register lies within 20 um: a spare flop alone in an
empty corner or a tile channel pulls a branch of the clock tree of its own,
and with such points kept the flops' clock arrival spread over 77 ps
instead of 27 ps and hold repair added 1,800 more buffers.

==========================  ===========================  ===========================
item                        ``rtu_tile_spare``           ``rtu_top_spare``
==========================  ===========================  ===========================
grid                        2 x 2, 4 clusters            4 x 10, 15 clusters near
                                                         registers
denser zones                2 at ``u_schedule``, 1 at    2 at ``u_apb_bridge`` (with
                            the hit compare's result     a ``pclk`` flop each), 2 at
                            registers (``out_flag``)     ``u_regs``, 2 at the
                                                         feeder's valid registers,
                                                         2 at ``u_result_collect``
clusters                    7                            23
spare cells, ties included  119                          393
share of the level's cells  0.53% of 22,353              1.60% of 24,521
==========================  ===========================  ===========================

The spare tile's placed cells fill 58.0% of the core of release 1.0
(3,262.4 of 5,627.2 um2), and 4,388 of its 4,442 flops stay at their
scripted sites. The sign-off's size check counts synthesized cells, and the
spares, which are placed after synthesis, are outside it. The cell
accounting counts them apart from the function's cells.

Metal-only change
-----------------

``rtu_top_metal`` is made on the routed ``rtu_top_spare``. The logic is
designed at the nets of the base's routed netlist: each net that the change
reads (the access strobe, the held address and write data bits, the core
reset) is found by its function over the registers that it depends on. Each
counter is cut where its event enters: at the one net nearest the counter
that every path of the event passes, where one exists, or else at every net
through which the event enters the gates that feed that counter alone. The
cut net is replaced, for the counter's loads only, by the same net ANDed
with NOT ``freeze`` (a net that is 0 while the event is 0) or ORed with
``freeze`` (a net that is 1 then). The cut takes one gate where the
complement of the cut net is driven within 40 um of the cut's loads, and
two otherwise, so that no long wire is hung on a net of the base. The new
gates and the register are spares of the base, chosen nearest to their
loads. The spare gates drive weakly, so the register drives only its scan
link and one spare buffer, and ``freeze`` reaches gates more than 60 um
away over a chain of spare buffers about 80 um apart, with an inverter
beside a far gate that needs the true value. ``spare_c17_flop0`` becomes ``count_freeze`` and keeps its name and
its place in the scan chain. No cell is added, removed, moved or resized,
fill included; only pin connections and the routing of the nets that they
touch change. The change must keep the base's margins on its pins (5 ps of
setup and 8 ps of hold at both corners in both modes) and add no slew, load
or fanout miss, and timing repair may use spare buffers only.

COUNT_FREEZE register
---------------------

``COUNT_FREEZE`` (0x020, RW, reset 0) has one bit, ``freeze``. While it is
1, ``TEST_COUNT``, ``HIT_COUNT``, ``LAUNCH_COUNT`` and ``FILL_COUNT`` hold
and count no event, so the driver can read a consistent set of the four
under traffic: write 1, read the four counters, write 0. Events that occur
while the bit is 1 are not counted later. The core reset clears the bit, and
the APB reset does not. Bits 31:1 read 0 and ignore writes. An access to
0x020 ends with ``pslverr`` = 0; an access to 0x024 or any higher address
still ends with ``pslverr`` = 1 and ``prdata`` = 0 and has no effect.
``ID`` reads 0x52545503.

The register is a flop of the core clock domain in ``u_regs``
(``count_freeze``), written by the bridge's core-side access like ``CTRL``,
``ERROR`` and ``DEBUG``. It takes bit 0 of the held write data, because
synthesis removed the held write data of bits 31:1, whose only loads would
be unread bits.

Each counter counts an event one edge after the event's own edge:

==================  =========================================================
counter             event edge e, counted at edge e+1
==================  =========================================================
``TEST_COUNT``      a test accepted at edge e (``req_valid`` and
                    ``req_ready`` sampled 1)
``HIT_COUNT``       a record with ``hit_flag`` = 1 that the hit port
                    presents from edge e (``hit_valid`` = 1 in the cycle
                    after e)
``LAUNCH_COUNT``    a launch accepted at edge e
``FILL_COUNT``      a fill accepted at edge e
==================  =========================================================

A write of ``COUNT_FREEZE`` that the core performs at core edge w (the edge
at which ``count_freeze`` takes the new value) decides exactly the events
whose edge e is w or later. An event at edge w-1 or earlier is counted or not
by the old value, and one at edge w or later by the new value. An event and
a write at the same edge therefore give one result on all four counters:
written 1 at w, an event at edge w-1 is counted at edge w, and one at edge w
is not counted. A core reset clears the counters and the bit together, and
the first event after it is counted.

At the ports, an event at or before the rising edge of ``pclk`` that begins
the write's access phase follows the old value, and one at or after the
edge at which the access completes (``pready`` = 1) follows the new value.
Events between those two edges follow one of the two, because the access
crosses into the core clock domain in between; each event has exactly one
of the two outcomes, and the events that follow the old value come before
those that follow the new. A read of a counter returns the count at the edge
at which the core performs the read. A read that the core performs at edge r
returns the value held before that edge, so a counter includes the events up
to edge r-2, and a read that the core performs after a write of 1 returns the
same value until a write of 0 or a core reset.

An access that the APB reset abandons is performed once or not at all, as
for ``DEBUG``. After such a reset, a read of ``COUNT_FREEZE`` gives the
value that every later event follows.

Release 1.4
===========

Release 1.4 is a derivative top, ``rtu_top_compact``, with the function of
release 1.3 in an outline of two columns of four tiles. It is 20% smaller than
the top of release 1.0, whose SRAM column is half as tall as its tile column.
Releases 1.0 to 1.3 stay as released beside it.

=====================  ==================  ====================================
sign-off name          level               function and start
=====================  ==================  ====================================
``rtu_top_compact``    top                 sources of release 1.3 (the patches
                                           of 1.1 and of the metal-only change,
                                           ``ID`` 0x52545503), synthesized and
                                           laid out afresh at 941.176 ps on the
                                           views of ``rtu_tile_spare``, with
                                           the APB ready mend made in metal
=====================  ==================  ====================================

The tile is ``rtu_tile_spare`` unchanged. Its abstract allows only R0, so the
compact top reads a copy that adds ``SYMMETRY X Y`` and differs in nothing
else. Every port keeps its edge and its rank along that edge from release
1.0, with the pins spread over the new edges. Latency, register stages,
interface and register map are those of release 1.3.

Floorplan
---------

Column A holds ``u_tile_0`` to ``u_tile_3`` and column B ``u_tile_4`` to
``u_tile_7``, north to south. Column A is mirrored (MY), so that the operand,
clock, reset and scan pins of all eight tiles face the centre channel between
the columns and column A's result pins face west, toward the feeder. West of
column A lie the feeder and the SRAM column, mirrored to face east as in
release 1.0, and east of column B the result strip.

=============================  ==============================================
item                           size
=============================  ==============================================
core width                     33.25 (widest SRAM) + 2 + 36 (feeder) +
                               97.362 + 12 (centre channel) + 97.362 + 24
                               (result strip) = 301.974 um, 302.022 um on the
                               site grid
row pitch of tiles             62.64 + 10.128 = 72.768 um, 379 times the
                               0.192 um common pitch of the M4 and M6 tracks
                               of the tile pins
core height                    4 x 62.64 + 5 x 10.128 = 301.2 um, 1,116 rows
                               of 0.27 um (301.32 um)
die                            306.342 x 305.640 um (93,630 um2), 2.16 um
                               margin
tiles                          column A at x 73.410 um (MY), column B at
                               x 182.772 um (R0), rows at y 230.592, 157.824,
                               85.056 and 12.288 um
channels                       centre 12.0 um, between rows 10.128 um, north
                               10.248 um, south 10.128 um
SRAM column                    284.8 um of SRAMs 2 um apart, 296.8 um, centred
                               on the core, ``u_tmax_store`` fourth from the
                               north
=============================  ==============================================

The lowest row of tiles is brought onto the tracks by less than one track
period, which the outer channels absorb. The SRAMs keep out cells within
2 um, and every tile keeps out rows within 2 um. The centre channel has no
rows at all, nor do the first 5 um of the channels on both sides of it
(their mouths), so that its tracks stay free for the operand bus.

The west pins (587) cross the SRAM column above the SRAMs' own layers, which
end at M4; the SRAM grids leave M5 and M6 between their straps. Pins are
placed as in release 1.0 and spread as follows:

=======  =====  ======  ================  ===================================
edge     pins   layer   pitch             span
=======  =====  ======  ================  ===================================
west     587    M4      0.48 um           the whole edge less 5 um at each
                                          end
east     239    M4      0.48 um           centred on the middle channel, where
                                          the tmax update enters
north    83     M5      whole tracks      west of column A, over the feeder
                                          and the SRAM column
south    41     M5      whole tracks      west of column A
=======  =====  ======  ================  ===================================

Operand bus
-----------

Each of the 557 shared operand bits must reach a pin on each of the eight
tiles, and all eight lie in the centre channel at the same height within
their rows. Over a tile the top has only M7, which is vertical, so a wire
crosses a column only in a channel between rows of tiles, and the last
segment to every tile pin runs in the centre channel. The tracks are:

===============================  ========================================
cut                              tracks
===============================  ========================================
centre channel, across           333 on M3, 250 on M5, 187 on M7 (770)
channel between rows, along      281 on M2, 211 on M4, 158 on M6 (650)
===============================  ========================================

A bus that leaves the register in one tree per bit meets every bit at a
horizontal cut through the centre channel, and the trees that repair builds
double back along it. Each bit therefore reaches its pins through taps, one
buffer (``BUFx6f``) at the mouth of a channel for each group of rows, which
drives the pins of the rows beside that channel in both columns. No branch
in the centre channel is then longer than one row (about 65 um), and a bit
passes any cut of the centre channel at most once. A tap for all four rows
from the middle channel was tried and reached 513 ps of slew at the far
pins.

==========  ======  ==================  ==================  ================
bits        count   taps at channels    rows served         register beside
==========  ======  ==================  ==================  ================
two taps    329     1 and 3             0 and 1; 2 and 3    channel 1 or 3,
                                                            by pin height
three taps  228     0, 2 and 4          0; 1 and 2; 3       channel 2
==========  ======  ==================  ==================  ================

Channels are counted from 0 at the north edge to 4 at the south edge. With
the bits sorted by pin height, bit r has three taps when floor(0.41 (r + 1))
exceeds floor(0.41 r), so that both kinds interleave along the tile edge. The
operand registers stand in blocks of the feeder beside the channel of their
first tap, and every other tap of a bit is fed along its own channel by an
inverter of its own on the register's output, in a block of the feeder beside
that channel, so that the register's output runs north and south in the
feeder and no wire of the bus crosses a tile. The taps are kept from repair.
Through the mouth of each channel pass:

=======  ===========  ===================================  =================
channel  taps         other buses                          total
=======  ===========  ===================================  =================
0        228          99 bits of column A's result bus     327
1        329          none                                 329
2        228          39 bits of the tmax update           267
3        329          none                                 329
4        228          100 bits of column A's result bus    328
=======  ===========  ===================================  =================

The operand bus register keeps its stage and stays in the feeder. From it to
a bit's farthest pin the wire runs up to about 145 um north or south in the
feeder to the inverter of a far tap, about 95 um along the channel to the tap
and up to about 65 um in the centre channel, some 305 um against about 300 um
in release 1.0, in pieces that each have a driver of their own. Moved toward
the centre channel, the register would have shortened none of those pieces,
and its inputs would have crossed column A. Flat timing of the placed top
decided it (runs record, Release 1.4: the compact top).

Results, tmax update and clock
------------------------------

Column A's first OR stage of result collection (``lower_record``) stands in
the feeder beside column A's result pins, its registers in two blocks beside
the outer channels (odd bits north, even bits south), so that its reduced bus
crosses both columns there to the second stage and the hit registers at the
middle of the east edge. Column B's first stage (``upper_record``) stands in
the result strip. The tmax update enters at the middle of the east edge and
crosses both columns in the middle channel to ``u_tmax_store``. APB stays at
the north over the feeder and the scan ports at the south.

The clock tree is built as in release 1.0, with the SRAMs hung on the
register tree after it is built. Its eight tile clock pins all lie in the
centre channel.

Hold at the tiles' pins
-----------------------

The tile alone assumes that no operand bit arrives earlier than 5 ps after
the mean clock of its registers at the fast corner. In the compact top every
operand bit passes an inverter in the feeder, a wire along its channel and a
tap, so no pin of any tile sees its earliest bit that early. The own checks
measure the earliest arrival at every operand pin of every tile and fail a pin
below 5 ps. The ECO stage repairs hold with 17 ps of margin in place of 8 ps,
because flat timing with the tiles times the west input ports from a mean
clock that the tiles' registers pull about 10 ps earlier at the fast corner.

The hold repairs of the compact top add 8,147 buffers, against 4,281 in
release 1.0 and 5,328 in release 1.3 (``make hold-causes``, run compact-22;
the class table is in the layout record of release 1.4). Against 1.3 they
lead to scan inputs 1,543 more times, 1,483 of them from the ECO stage's
larger margin; to the hit record's output ports 455 more, because their
registers at the middle of the east edge are clocked 41.7 ps before the
ports' reference clock at FF; to flops' D pins 353 more; and to the SRAMs'
inputs and the logic on their nets 468 more, of which ``u_tri_store_3``,
whose clock comes 7.9 ps later against its launching registers than in 1.3,
takes 425. The rest of the SRAMs' rise is not explained by their final skew
or wire.

Spare cells
-----------

The compact top carries spare clusters by the rules of release 1.3: a grid of
6 by 5 points (51 by 61 um, against 49 by 60 um in the spare top) over the
rows where registers lie within 20 um, and pairs of clusters at the APB
bridge, each with a flop on ``pclk``, at the registers, at the feeder's
control and at the result collection. The compact top holds 22 clusters, 14
on the grid and 8 in the zones, 376 cells with the two ``pclk`` flops.

APB ready mend
--------------

The bridge's ready register is set only while the master holds the access
phase, and ``pready`` is the AND of that register and the output of the APB
reset synchronizer (section APB reset). The sources take the change as the
patch ``eco/rtu_top_compact_rtl.patch``, applied after those of release 1.3.
The layout takes it in metal, by the rules of section Release 1.3, with four
spare gates of the bridge's cluster (``spare_c15``):

==================  ======  ==================================================
spare               cell    function
==================  ======  ==================================================
``nand3``           NAND2   ``psel`` and ``penable`` from their input buffers
``inv0``            INV     the ready register's old next state
``nor1``            NOR2    of the two, the register's new next state
``nor0``            NOR2    of the inverted outputs of the ready register and
                            of the synchronizer's output flop, into the
                            ``pready`` port buffer
==================  ======  ==================================================

The inverter that drove the port buffer is left without a load, and the old
next state keeps its other load. No cell is added, removed, moved or resized,
and every pin of the change keeps the ECO stage's margins (8 ps for hold,
5 ps for setup).

RTL freeze
==========

The RTL is frozen at commit 76e50b3, after the first full pass of both levels
to GDS and sign-off, with the testbench's coverage of every line and branch
of the tile and the bars of the mutant draws met at both levels. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, which its commit message names.
