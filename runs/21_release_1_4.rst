Release 1.4
===========

The release run is ``make signoff`` in a fresh clone of commit a28a9a9,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt
the base, the three revisions, the compact derivative and its fast grade
from the RTL, signed them off three at a time and ran every own check, in
90 min 47 s, and ended in "Sign-off and own checks passed"
(``runs/release_1_4.txt``). The routed DEFs of the base, the derivative and
the fast grade came out byte for byte equal to those of runs H, CD8 and FA7,
so the figures below are theirs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Power (mW)
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Core skew, slow / fast (ps)
     - SRAM clocks early, slow (ns)
   * - Base (H)
     - SIGNOFF PASS, 30 checks
     - 101.21
     - +0.837
     - +0.085
     - 136 / 82
     - 0.913 to 1.056
   * - Revision 1 (H1)
     - SIGNOFF PASS, 31 checks
     - 101.43
     - +0.790
     - +0.086
     - 134 / 84
     - 0.915 to 1.058
   * - Revision 2 (H2)
     - SIGNOFF PASS, 31 checks
     - 101.46
     - +0.673
     - +0.085
     - 134 / 84
     - 0.914 to 1.057
   * - Revision 3 (H3)
     - SIGNOFF PASS, 31 checks
     - 101.46
     - +0.672
     - +0.085
     - 134 / 84
     - 0.914 to 1.057
   * - Derivative (CD8)
     - SIGNOFF PASS, 30 checks
     - 102.51
     - +0.663
     - +0.081
     - 109 / 82
     - 1.107 to 1.195
   * - Fast grade (FA7)
     - SIGNOFF PASS, 30 checks
     - 122.35
     - +0.662
     - +0.067
     - 146 / 74
     - 1.537 to 1.629

The fast grade runs at 7.143 ns and every other level at 8.525 ns. Its
power limit is 124.0 mW and its setup margin +0.357 ns; the others' are
104.0 mW and +0.43 ns. Its SRAM window is 1.16 to 1.75 ns, the others'
0.75 to 1.25 ns. Skew and SRAM clocks are the own check's, on sign-off's
netlist and parasitics. The fast grade's bus tree stands -0 ps (slow) and
+44 ps (fast) from its core tree, within 150 ps. The fast grade's record
check compared its figures with the row that run FA7 wrote.

The derivative's power stays 102.51 mW with its own count of the
trajectory accesses, which equals the base's (specification, section
Macro accesses). The fast grade's count is 0.48 mW.

Besides the sign-off of each level, the run passed the fast grade's own
checks on sign-off's netlist and parasitics, its netlist proof against its
RTL, the mutant proofs on the base's, the derivative's and the fast grade's
RTL from one harness, the differential run and the register proof of the
fast grade against the derivative (eight seeds of 500,000 cycles, and the
lanes' copies of k by a property proof), the differential run and the
proofs against release 1.1, and the read-back of the hand-off views of all
six levels. ``make bad-inputs`` in the same clone showed each own check
failing on its bad input.

The fast grade beside the derivative, with its worst path of each rank, its
power by class and unit, its cells, wire by layer and overflow, is in
record 20.
