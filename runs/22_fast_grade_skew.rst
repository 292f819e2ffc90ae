Fast grade skew (FA8)
=====================

Release 1.4's fast grade (run FA7) had 146 ps of core skew at the slow
corner against the 150 ps limit. The figure is sign-off's, over all 4,674
``core_clk`` register clock pins, each at the midpoint of its early and late
arrival. This run traced it and corrected the tree where every level's tree
is built.

Cause
-----

The two pins that set the figure split at ``clknet_2_0_0_core_clk``, 1.465
ns after the port. The late one, in slice 0, arrives 2.968 ns after the
port; the early one, in background lane 3, arrives 2.822 ns after it.

.. code-block:: text

   late  clkbuf_3_0_0   buf_2   1 load   37 fF  202 um  250 ps
         clkbuf_4_0_0   buf_8   3 loads 115 fF  753 um  214 ps
         ... leaf_21, gate u_gate_difference, two leaf buffers: 8 cells
   early clkbuf_3_2_0   buf_16  2 loads 164 fF 1413 um  200 ps
         ... leaf_17, gate u_gate_r3, two leaf buffers: 7 cells

The late path has one cell more and 1.4 mm less wire, so no detour makes
it late. The tree builder gave ``clkbuf_3_0_0`` a buf_4 and its leaves
buf_16. The route stage's evening shrank them to buf_2 and buf_8. It then
delays only leaves whose registers all come 55 ps or more early, in one
pass, and nothing brings a late branch back. FA7 kept 222 registers more
than 50 ps late, 208 of them under ``clkbuf_3_0_0``, against 7 in the
derivative. Neither the six sinks a leaf (those leaves sit 1.2 ps from the
mean on average), the clock gates nor the SRAM offset's delay chain (shared
by every register) explain the difference.

Fix
---

The route stage gained a late trim, off by default (``late_leaf_trim`` in
the clock tree settings) so that the base, its revisions and the derivative
route exactly as before. After the early trim each pass tries every clock
buffer whose registers all come 50 ps or more late one size up, or back at
its size at global route, latest first, and keeps a size only if the
branch gets earlier and neither end of the spread moves out. A larger
buffer also loads its driver: without that test a first try sized up 32
buffers and the spread grew from 137 to 167 ps. The changed cells are
placed and routed again, and a pass that does not lower the spread is
undone. The fast grade turns it on.

.. code-block:: text

   Leaf trim: 45 buffers, registers 137 ps apart, 171 before
   Late trim pass 1: 27 buffers sized up, 9 leaves delayed, registers 132 ps apart, 137 before
   Late trim pass 2: 8 buffers sized up, 4 leaves delayed, registers 120 ps apart, 132 before
   Late trim pass 3: nothing left to change

Results
-------

The floorplan, the tree and the global route came out byte for byte as in
FA7. The derivative's route stages, rerun with the committed flow, gave the
same routed DEF as before. Sign-off's slack, electrical, clocks and power
checks passed on FA8, and the own clock tree check passed at both corners
on an extraction of the layout (the partial sign-off folder holds no
parasitics, so FA7 was measured the same way for the table).

.. list-table::
   :header-rows: 1

   * - Figure
     - FA7
     - FA8
     - Target
   * - Core skew, slow, sign-off
     - 146 ps
     - 128 ps
     - 150 ps
   * - Core skew, slow and fast, own check
     - 148 and 77 ps
     - 129 and 72 ps
     - 150 ps
   * - Setup slack, slow
     - +0.662 ns
     - +0.662 ns
     - +0.357 ns kept
   * - Hold slack
     - +0.067 ns
     - +0.067 ns
     - 0
   * - SRAM clocks ahead, slow, own check
     - 1.506 to 1.587 ns
     - 1.506 to 1.587 ns
     - 1.16 to 1.75 ns
   * - Power on the workload
     - 122.35 mW
     - 122.53 mW
     - 124.0 mW
   * - Clock tree power
     - 10.14 mW
     - 10.32 mW
     -

Not run in this record: the full sign-off of FA8, its IR drop, hand-off and
proofs. The release run of release 1.5 rebuilds and signs off the fast grade
with the late trim.
