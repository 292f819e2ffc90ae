Release 1.1
===========

The release run is ``make signoff`` in a fresh clone of commit fb491e0,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt
the base and the three revisions from the RTL, signed them off three at a
time and ran every own check, in 71 minutes and 34 seconds. The four
routed layouts came out byte for byte equal in their DEFs to those of runs
G to G3, so its figures are theirs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Core skew, slow (ps)
     - SRAM clocks early, slow (ns)
   * - Base
     - SIGNOFF PASS, 30 checks
     - +1.312
     - +0.090
     - 133
     - 1.105 to 1.182
   * - Revision 1
     - SIGNOFF PASS, 31 checks
     - +1.033
     - +0.091
     - 131
     - 1.106 to 1.184
   * - Revision 2
     - SIGNOFF PASS, 31 checks
     - +1.033
     - +0.090
     - 131
     - 1.105 to 1.183
   * - Revision 3
     - SIGNOFF PASS, 31 checks
     - +1.033
     - +0.090
     - 131
     - 1.105 to 1.183

The lock check ran and passed for all four, and the record check compared
each run's figures with ``runs/signoff.csv`` and passed. Revision 3's
frozen check held run G2's base layers with the fill, its placement, clock
tree, pins and outline, and its goals of 0 cells added and 0 moved passed.

Every own check passed, 154 verdict lines and none failed: the floorplan,
scan and spare-cell targets, the scan shift of all four revisions, unknown
control outputs after reset, TopMetal2, the clock trees of all four at the
slow and fast corners, the equivalence of the three revisions with their
patched RTL, the two mutant proofs and the read-back of the four hand-off
sets. ``runs/release_1_1.txt`` holds the verdict lines. The hand-off views
of this run are the release's.

The GDS files differ from those of runs G to G3 in their bytes, and were
not compared shape by shape; the stream writer stamps each file with its
time. Sign-off's DRC and LVS ran on the release run's own GDS.
