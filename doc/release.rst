=========================
clarkia-RTU release notes
=========================

Release 1.0
===========

Release 1.0 of clarkia-RTU is commit 76302d6. It is the hard macro
``rtu_top`` in ASAP7 at 1.0625 GHz, with eight copies of the hardened tile
``rtu_tile`` and seven SRAM macros, as the clarkia-RTU specification
describes it. The RTL is frozen at commit 76e50b3 and has not changed since.

Contents
--------

The release holds the RTL and its self-checking testbench, the reference
model and its vector generators, the constraints of both modes at both
levels, the synthesis, scan, floorplan, power grid, placement, clock tree,
routing and ECO scripts, the sign-off configuration of both levels, the
documents in ``doc/`` and the run records in ``runs/``. ``make handoff``
builds the views that chip integration receives from the final databases
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) and
reads each back in the tool that uses it. The views themselves are built
files and are not part of the repository.

Sign-off
--------

The clean run clean-3, one ``make signoff`` from a fresh clone at commit
76302d6, gave these verdicts. The project's own checks passed in the same
run: flat timing of the top with the eight tiles in both modes at both
corners, scan shift through all 22 chains, the four-state check of the
control outputs, the SLVT shares, the floorplan checks, the datapath sites
and the equivalence proof of the top.

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the same clone, after clean-3, ``signoff run --release`` passed at both
levels, and ``make handoff`` built every view of both levels and read each
one back.

.. code-block:: text

   signoff run signoff/rtu_tile.toml --release: SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/rtu_top.toml --release:  SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=======================================  ==============  ==============
figure                                   rtu_tile        rtu_top
=======================================  ==============  ==============
setup slack, func, SS                    +39.0 ps        +110.2 ps
hold slack, FF                           +8.9 ps         +7.5 ps
static IR drop                           0.37% of 1%     1.31% of 2%
placed cells                             22,265          23,887
global route overflow                    0               0
DRC and router violations                0               0
=======================================  ==============  ==============

Flat timing of the top with the eight tiles gives +38.9 ps of setup at the
slow corner and +6.4 ps of hold at the fast corner in ``func``. Its worst
hold, +4.0 ps at the slow corner in ``shift``, lies on the top's input port
``tmax_value[9]``, which the top's own sign-off reads at +17.7 ps.

Known limitations
-----------------

- The SRAM macros have typical-corner views only. Their timing at the slow
  and fast corners is the typical view with a derate of 10%, and their
  power, which sets the top's IR drop, is the typical view's figure plus
  4 mW a macro. These figures are estimates.
- The multicycle exceptions on the top's scan ports in ``func`` rest on
  equivalence proofs of both levels with ``scan_en`` held at 0. The proofs
  do not cover glitches, clock domain crossings or the shift mode.
- Mutants survive that no port can show. They are listed with their
  reasons in the clarkia-RTU verification notes.
- The hand-off SPEF is extracted by the layout tool, which reads more wire
  capacitance than sign-off's extraction, so the hand-off views are
  slightly pessimistic against sign-off. Re-measured on the released
  layouts of clean-3, the excess is 9.3% over the tile's nets (31.3 pF
  against 28.6 pF) and 3.9% over the top's (135.8 pF against 130.7 pF),
  and the hand-off reads higher on 97% and 92% of the nets. The kit
  gives one set of extraction rules, so the three corners' SPEF files are
  identical. On clean-3 the top's
  Liberty hold checks read up to 13.3 ps more than flat timing at its inputs
  (7.7 ps at the fast corner), and no arc reads more than 0.9 ps less.
- In the top's GDS most cells of the tile's layout are drawn twice with the
  same shapes, once from the tile and once from the cell library, because
  the merge reads both.
- The ECO stage times with the layout tool's extraction, which read the
  top's fast-corner hold 0.8 ps higher than sign-off on clean-3, so its
  8 ps hold margin leaves about 7.5 ps by sign-off.

Open items
----------

No sign-off check and no closure finding is open in this release.
