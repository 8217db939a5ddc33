===================================
clarkia-RTU interface specification
===================================

The macro ``rtu_top`` is driven by the traversal unit on its west edge and by
the hit-record unit on its east edge. Rays are launched into 64 slots and
triangles are filled into 256 entries through two valid/ready ports, and test
requests name one slot and one triangle. Every accepted test returns one hit
record on the east edge, and the hit-record unit sends tmax updates back on
the same edge. Registers are reached over APB on the north edge, and the scan
ports are on the south edge. Every input is taken into a port register and
every output comes from one. The only logic after a port register is the AND
with the core reset on the ready outputs and ``hit_valid``.

The frame, the edges of a test, the arithmetic and the register map are
defined in the clarkia-RTU specification. This document gives what is seen at
the ports.

Top ports
=========

A budget is the delay that the outside uses, counted from the mean clock
arrival at the macro's port registers. An input may arrive as late as its
budget after the clock and may change from 0 ps after it. An output budget
is the part of the cycle that the outside needs before the next clock edge.

======================================  ========  ===  =====  =====  ========
port                                    width     dir  edge   clock  budget
======================================  ========  ===  =====  =====  ========
clk                                     1         in   west   clock  none
rst_n                                   1         in   west   async  none
ray_valid                               1         in   west   clk    380 ps
ray_ready                               1         out  west   clk    380 ps
ray_slot                                6         in   west   clk    380 ps
ray_org_x, ray_org_y, ray_org_z         32 each   in   west   clk    380 ps
ray_kx, ray_ky, ray_kz                  2 each    in   west   clk    380 ps
ray_sx, ray_sy, ray_sz                  32 each   in   west   clk    380 ps
ray_cull                                1         in   west   clk    380 ps
ray_tmax                                32        in   west   clk    380 ps
tri_valid                               1         in   west   clk    380 ps
tri_ready                               1         out  west   clk    380 ps
tri_index                               8         in   west   clk    380 ps
tri_v0_x, tri_v0_y, tri_v0_z            32 each   in   west   clk    380 ps
tri_v1_x, tri_v1_y, tri_v1_z            32 each   in   west   clk    380 ps
tri_v2_x, tri_v2_y, tri_v2_z            32 each   in   west   clk    380 ps
tri_id                                  32        in   west   clk    380 ps
req_valid                               1         in   west   clk    380 ps
req_ready                               1         out  west   clk    380 ps
req_slot                                6         in   west   clk    380 ps
req_tri                                 8         in   west   clk    380 ps
tmax_valid                              1         in   east   clk    470 ps
tmax_slot                               6         in   east   clk    470 ps
tmax_value                              32        in   east   clk    470 ps
hit_valid, hit_flag                     1 each    out  east   clk    470 ps
hit_slot                                6         out  east   clk    470 ps
hit_id, hit_t, hit_det                  32 each   out  east   clk    470 ps
hit_u, hit_v, hit_w                     32 each   out  east   clk    470 ps
pclk                                    1         in   north  clock  none
presetn                                 1         in   north  async  none
psel, penable, pwrite                   1 each    in   north  pclk   4 ns
paddr                                   12        in   north  pclk   4 ns
pwdata                                  32        in   north  pclk   4 ns
prdata                                  32        out  north  pclk   4 ns
pready, pslverr                         1 each    out  north  pclk   4 ns
scan_en                                 1         in   south  clk    shift
scan_in                                 20        in   south  clk    shift
scan_out                                20        out  south  clk    shift
======================================  ========  ===  =====  =====  ========

``clk`` is the core clock and ``pclk`` the APB clock, and the two are
asynchronous. The resets ``rst_n`` and ``presetn`` are active low and may be
asserted and released at any time. Both are synchronized inside the macro.
``scan_en`` is 0 in functional operation. The scan ports are timed in the
shift mode only, and chain 19 (``scan_in[19]``, ``scan_out[19]``) is clocked
by ``pclk``. The pins of each edge are placed in bit order.

Tile ports
==========

The tile ``rtu_tile`` is delivered as a hardened block inside the top and is
not seen by the integrator. Its ports are listed for the top's own wiring and
for the tile's stand-alone timing. Its budgets are derived in the clarkia-RTU
specification, section Tile port budgets, and are given as maximum and
minimum delay outside the tile.

===============================  ========  ===  ====  =====  ===============
port                             width     dir  edge  clock  budget
===============================  ========  ===  ====  =====  ===============
clk                              1         in   west  clock  none
rst_sync                         1         in   west  clk    450 ps, 20 ps
scan_en                          1         in   west  clk    shift
scan_in, scan_out                2 each    in,  west  clk    shift
                                           out
op_start                         1         in   west  clk    450 ps, 20 ps
op_slot                          6         in   west  clk    450 ps, 20 ps
op_id                            32        in   west  clk    450 ps, 20 ps
op_v0_x, op_v0_y, op_v0_z        32 each   in   west  clk    450 ps, 20 ps
op_v1_x, op_v1_y, op_v1_z        32 each   in   west  clk    450 ps, 20 ps
op_v2_x, op_v2_y, op_v2_z        32 each   in   west  clk    450 ps, 20 ps
op_org_x, op_org_y, op_org_z     32 each   in   west  clk    450 ps, 20 ps
op_sx, op_sy, op_sz              32 each   in   west  clk    450 ps, 20 ps
op_kx, op_ky, op_kz              2 each    in   west  clk    450 ps, 20 ps
op_cull                          1         in   west  clk    450 ps, 20 ps
op_tmax                          32        in   west  clk    450 ps, 20 ps
res_valid, res_flag              1 each    out  east  clk    450 ps, 20 ps
res_slot                         6         out  east  clk    450 ps, 20 ps
res_id, res_t, res_det           32 each   out  east  clk    450 ps, 20 ps
res_u, res_v, res_w              32 each   out  east  clk    450 ps, 20 ps
===============================  ========  ===  ====  =====  ===============

The operand ports carry 557 bits besides ``op_start``, and the result ports
200 bits. ``rst_sync`` is an active-high synchronous reset, driven by the
top's registered ``tile_reset``.

The top may raise ``op_start`` only at an edge that lies a multiple of 10
cycles after the previous edge at which it was 1, counted since ``rst_sync``
was last 1. The tile takes the operand
ports into its port register at an edge n at which ``op_start`` is 1. Its
record is in the output register from edge n+46 to edge n+47, and
``res_valid`` is 1 in exactly that cycle. Every result output is 0 in a cycle
in which ``res_valid`` is 0.

Handshakes
==========

Launch, fill and request
------------------------

The ray launch port (``ray_*``), the triangle fill port (``tri_*``) and the
test request port (``req_*``) each have a valid input and a ready output. A
transfer takes place at every rising edge of ``clk`` at which valid and ready
are both 1, and the port register takes the data inputs there. The data
inputs are read only at that edge. Ready does not depend on valid. It follows
the frame of the clarkia-RTU specification, section Frame, in which
``req_ready`` is 1 in eight cycles of every 10 (while ``CTRL.enable`` is 1)
and ``ray_ready`` and ``tri_ready`` in the other two. A source may raise or
drop valid in any cycle and need not wait for ready.

Each ray slot (``ray_slot``, ``req_slot``) and triangle index (``tri_index``,
``req_tri``) addresses one entry directly. Every accepted test returns one
record at the fixed latency of the clarkia-RTU specification, section
Latency.

tmax update
-----------

The update port has no ready output. An update is taken at every rising edge
at which ``tmax_valid`` is 1, unless the core is in reset. At most one update
can be sent in a cycle, and ``tmax_value`` replaces the ray's distance limit
for tests accepted from that edge on.

Hit record
----------

The record port has no ready input and cannot be stalled. ``hit_valid`` is 1
in the one cycle of each record, and the records appear in the order in
which the tests were accepted, at most one in a cycle. The other ``hit_*``
outputs are meaningful only while ``hit_valid`` is 1.

=========================  ========  ========================================
field                      width     content
=========================  ========  ========================================
hit_valid                  1         1 in the cycle of the record
hit_flag                   1         1 for a hit
hit_slot                   6         ``req_slot`` of the test
hit_id                     32        ``tri_id`` of the triangle as filled
hit_t                      32        T, FP32, not corrected for the sign of
                                     the determinant
hit_det                    32        det, FP32
hit_u, hit_v, hit_w        32 each   the edge values U, V and W, FP32
=========================  ========  ========================================

The values are carried for a miss as well. The distance of a hit is
``hit_t / hit_det`` and its barycentric coordinates are ``hit_u / hit_det``,
``hit_v / hit_det`` and ``hit_w / hit_det``, the weights of v0, v1 and v2.
The receiver does the division.

A test of a slot that has not been launched, or of an index that has not
been filled, since power-up still returns its record at the fixed cycle. Its
``hit_slot`` is the request's slot and its ``hit_id`` the ID of a filled
index; the hit flag and the other values are undefined.

APB
===

The APB port is an APB3 slave in the ``pclk`` domain, with a 12-bit byte
address and 32-bit data, and without ``pprot`` or ``pstrb``. An access starts
with a setup phase and is taken in its access phase (``psel`` and
``penable`` at 1). ``pready`` is 0 while the access crosses to the core
domain and back, and is 1 for one cycle when it completes, with ``prdata``
and ``pslverr``. At the rated clocks, ``pready`` comes within 12 ``pclk``
cycles of the first access-phase cycle, including the time the previous
access needs to finish its handshake, also for an access that meets a core
reset. An access that the APB reset holds waits until that reset ends
(section Ordering and hazards).

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - access
     - pslverr
     - prdata
     - effect
   * - read of a register in the map
     - 0
     - value
     - none
   * - write of ``CTRL``
     - 0
     - 0
     - bit 0 is written
   * - write of ``ERROR``
     - 0
     - 0
     - bits written 1 are cleared
   * - write of ``DEBUG`` (release 1.1)
     - 0
     - 0
     - bit 0 is written
   * - write of ``COUNT_FREEZE`` (release 1.3, ``rtu_top_metal``)
     - 0
     - 0
     - bit 0 is written
   * - write of ``ID`` or of a counter
     - 1
     - 0
     - none
   * - access to any other address, including one with ``paddr[1:0]`` not 0
     - 1
     - 0
     - none
   * - access while the APB side sees the core in reset
     - 1
     - 0
     - none

The register map is in the clarkia-RTU specification, section APB register
map. Release 1.0 has no ``DEBUG`` register, an access to 0x00C there ends
with ``pslverr`` = 1, and its ``ID`` reads 0x52545501 instead of 0x52545502. Release 1.3's metal-only change (``rtu_top_metal``) adds ``COUNT_FREEZE`` at 0x020 and reads ``ID`` 0x52545503; there an access to 0x020 ends with ``pslverr`` = 0, and one to 0x024 or above still with 1. Bits that the map does not name read 0, and writing them has no effect.
An access that starts while the APB side is itself in reset waits with
``pready`` at 0 and is taken when that reset ends.

Ordering and hazards
====================

The table gives the outcome wherever two requests can meet on one address or
resource. Edge numbers follow the clarkia-RTU specification, section Core
reset, where n is the first edge that samples ``rst_n`` low and m the first
that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Launch of a slot, or fill of an index, and a test of it
     - A test uses the data of every launch and fill accepted at an earlier
       edge. A launch or fill accepted after the test does not change that
       test. Launches and fills are never accepted at the same edge as a
       test.
   * - Launch and fill at the same edge
     - The order is free. They write different SRAMs.
   * - Two launches of one slot, or two fills of one index
     - The later one holds for every test accepted after it.
   * - tmax update and a test of the same slot
     - An update sampled at the test's acceptance edge or earlier is used by
       the test. At the acceptance edge itself the update is bypassed into
       the read. An update sampled later does not change that test, because
       the test samples its tmax once, when it is issued.
   * - Two updates of one slot
     - The later one holds. Two updates cannot be sent in one cycle.
   * - Launch and update of one slot at the same edge
     - The launch wins. The new ray uses its launch tmax, and the update is
       lost.
   * - Update sampled before the edge that relaunches its slot
     - It applies to the previous ray only. The launch clears it.
   * - Update sampled after its slot was relaunched
     - It applies to the new ray in the slot, whatever ray it was meant for.
   * - Relaunch of a slot (integration rule)
     - The last update of a ray must be sent before the edge at which its
       slot is launched again. A later update clips the new ray, as in the
       case above.
   * - Requests, launches, fills and updates of different slots or indices
     - The order is free.
   * - ``CTRL.enable`` written 0 while tests are requested
     - Tests are accepted as before until the core performs the write, and
       ``req_ready`` is 0 from the second cycle after that edge. The write
       is performed before ``pready`` completes it, so no test is accepted
       after the cycle in which ``pready`` is 1. Tests accepted before that
       return their records.
   * - ``CTRL.enable`` written 1
     - ``req_ready`` follows the frame again from the second cycle after the
       core performs the write.
   * - A launch with an illegal permutation sets ``ERROR`` bit 0 at the edge
       at which the core performs a write of 1 to it
     - The bit stays set.
   * - Read of a counter while it changes
     - The read returns the count at the edge at which the core performs
       the read. A read that the core performs at edge r returns the value
       held before that edge, so a counter includes the events up to edge
       r-2.
   * - Transfer at edge n+1
     - It is accepted. A launch or fill is written, and a test is aborted
       without a record.
   * - Transfer at edges n+2 to m+1
     - None is taken. The ready outputs are 0 from just after edge n+1 to
       edge m+1.
   * - Tests in flight when ``rst_n`` is asserted
     - A test whose record is due in the cycle after edge n or earlier
       returns it. Every later test accepted up to edge n+1 is aborted, and
       ``hit_valid`` stays 0 for it.
   * - tmax updates around a core reset
     - Every update sampled before edge m+2 is void after the reset, and
       tests use the launch tmax of each slot. Updates are taken again from
       edge m+2.
   * - First cycle after the core reset
     - The cycle after edge m+1 is phase 0 of the frame, with ``req_ready``
       at 1. A request presented there is accepted at edge m+2, and a launch
       or fill in phase 4, the first write phase after it.
   * - APB access while ``rst_n`` is low
     - An access whose access phase starts 32 ns (two core cycles and three
       ``pclk`` periods) or more after ``rst_n`` falls, and which completes
       before ``rst_n`` rises, ends with ``pslverr`` = 1 and ``prdata`` = 0
       and has no effect.
   * - Other APB access around ``rst_n``
     - Any other access that overlaps the time from ``rst_n`` falling to
       32 ns after it rises ends either normally or with ``pslverr`` = 1
       and ``prdata`` = 0, and a write among them takes effect at most
       once. A write in progress when ``rst_n`` falls has no effect after
       the reset, and a write that starts later takes effect exactly when it
       ends normally. An access that starts 32 ns or more after ``rst_n``
       rises is performed normally. An access held by the APB reset counts
       as starting when that reset ends.
   * - APB access in progress when ``presetn`` is asserted
     - The access is abandoned, and the master must not rely on a response.
       With p the first ``pclk`` edge that samples ``presetn`` low, a
       response loaded at edge p or earlier is presented only if the master
       holds the access phase at that edge, and ``pready`` is 0 from just
       after edge p+1 until the APB side leaves its reset. An access that
       the master begins at edge p or later therefore waits and is taken
       after the reset. A write whose request has reached the core is
       performed there once, and one that has not is dropped, so a write in
       progress takes effect once or not at all. A read has no effect.
   * - Tests around a write of ``DEBUG`` (release 1.1)
     - A test accepted at or before the ``pclk`` edge that begins the
       write's access phase is judged with the old value of
       ``cull_disable``, and one accepted at or after the edge at which the
       access completes with ``pready`` = 1 with the new value. A test
       accepted between them is judged with one of the two.
   * - Counter events around a write of ``COUNT_FREEZE`` (release 1.3)
     - An event (test, launch or fill accepted, or hit record presented) at
       or before the ``pclk`` edge that begins the write's access phase is
       counted or not by the old value of ``freeze``, and one at or after
       the edge at which the access completes with ``pready`` = 1 by the new
       value. An event between them follows one of the two, and those that
       follow the old value come first. In core edges, the rule is exact:
       clarkia-RTU specification, section COUNT_FREEZE register.
   * - APB access after ``presetn`` is released
     - An access may start in the first cycle after ``presetn`` rises. It
       waits with ``pready`` at 0 until the APB side has left its reset and
       the core has dropped the acknowledge of any abandoned access, and is
       then performed normally.
   * - ``rst_n`` and ``presetn`` together
     - Each domain behaves as above. After both are released, accesses end
       with ``pslverr`` = 1 until 32 ns after ``rst_n`` rises at the latest,
       and are performed normally after that.
