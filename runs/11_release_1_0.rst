Release 1.0
===========

The release run is ``make signoff`` in a fresh clone of commit 816cb3f,
with ``build/`` empty. It rebuilt the base and both revisions from the
RTL, signed off all three side by side and ran every own check, in 61
minutes and 49 seconds. The three layouts came out byte for byte equal to
those of runs F, F1 and F2, so its figures are theirs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Core skew, slow (ps)
     - SRAM clocks early, slow (ns)
   * - Base
     - SIGNOFF PASS, 29 checks
     - +0.677
     - +0.079
     - 128
     - 0.969 to 1.079
   * - Revision 1
     - SIGNOFF PASS, 30 checks
     - +0.490
     - +0.080
     - 130
     - 0.975 to 1.084
   * - Revision 2
     - SIGNOFF PASS, 30 checks
     - +0.490
     - +0.080
     - 130
     - 0.975 to 1.084

Every own check passed: the floorplan and scan targets, the scan shift of
all three revisions, unknown control outputs after reset, TopMetal2, the
clock trees of all three at the slow and fast corners, the equivalence of
both revisions with their patched RTL, the two mutant proofs and the
read-back of the three hand-off sets. ``runs/release_1_0.txt`` holds the
verdict lines. The hand-off views of this run are the release's.

The clone stood where no locked limits lie beside it, so sign-off's lock
check was not applicable in this run. The lock check of the same commit,
run alone in a clone beside the locked limits, passed for all three
revisions. The record check compared the run's figures with
``runs/signoff.csv`` and passed.
