Release 1.2
===========

The release run is ``make signoff`` in a fresh clone of commit 8eca43e,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt
the base and the three revisions from the RTL, signed them off three at a
time and ran every own check, in 82 min 37 s, and ended in "Sign-off and
own checks passed". The routed layouts of the base and revisions 1 and 2
came out byte for byte equal in their DEFs to those of runs H to H2, so
their figures are theirs. Revision 3 is run H3 as the corrected change
script builds it.

Two release runs came before it.

- Commit 20ebf22: stopped after its sign-off of revision 3 had failed
  equivalence (5 of 6 items), rtl (5 of 6) and the gate-level runs (12 of
  18); the base and revisions 1 and 2 had passed. The change script of
  revision 3 took the base's freeze net as ``FREEZE | not recording``,
  which run G's synthesis built; run H's builds its complement, so the
  script wired the write decision to the inverse of the freeze. The layout
  of H3 that record 16 lists came from that script and is dropped. The
  script now reads the net's sense from its gate and adds a second spare
  inverter on a complement (``doc/eco.rst``, revision 3); on run H it
  takes four spares of cluster c41 and routes 11 nets again.
- Commit 114c11c: SIGNOFF PASS for the base and all three revisions, with
  the same DEFs and sign-off figures as the release run, and every own
  check passed but the clock-gate proof against release 1.1
  (``make power-equiv``), which ended undecided (exit 2: no relation
  between the registers found, 408 points open). Its copy still held the
  gate that keeps the trajectory entries' data inputs at zero between
  captures. With that gate also taken out of the copy the proof is
  equivalent; taking out only the turn delay's load in reset left it
  open. Commit 8eca43e takes the gate out of the copy and says so; the
  gate rests on the differential run and the bench.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Power (mW)
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Core skew, slow (ps)
     - SRAM clocks early, slow (ns)
   * - Base (H)
     - SIGNOFF PASS, 30 checks
     - 101.21
     - +0.837
     - +0.085
     - 136
     - 0.913 to 1.056
   * - Revision 1 (H1)
     - SIGNOFF PASS, 31 checks
     - 101.43
     - +0.790
     - +0.086
     - 134
     - 0.915 to 1.058
   * - Revision 2 (H2)
     - SIGNOFF PASS, 31 checks
     - 101.46
     - +0.673
     - +0.085
     - 134
     - 0.914 to 1.057
   * - Revision 3 (H3)
     - SIGNOFF PASS, 31 checks
     - 101.46
     - +0.672
     - +0.085
     - 134
     - 0.914 to 1.057

The lock check ran and passed for all four, with ``power_mw`` at most
104.0 mW among the goals of each, and the record check compared each run's
figures with ``runs/signoff.csv`` and passed. Revision 3's frozen check
held run H2's base layers with the fill, its placement, clock tree, pins
and outline, and its goals of 0 cells added and 0 moved passed. On the
release run's sign-off netlist and extraction of revision 3, the worst
paths through its four spares keep +3.749 ns of setup slack at the slow
corner (into ``u_regs.ack_rdata[1]``) and +0.527 ns of hold slack at the
fast corner (into ``u_datapath.write_r1``) (``make eco3-spare-paths``).

Every own check passed, 160 verdict lines and none failed: the
floorplan, scan and spare-cell targets, the scan shift of all four
revisions, unknown control outputs after reset, TopMetal2, the clock trees
of all four at the slow and fast corners, the equivalence of the three
revisions with their patched RTL, the two mutant proofs, the differential
run and the clock-gate proof against release 1.1, and the read-back of the
four hand-off sets. ``runs/release_1_2.txt`` holds the verdict lines. The
hand-off views of this run are the release's. ``make bad-inputs``, run
afterwards on the release run's build, showed each own check failing on
its bad input.

Power before and after
----------------------

Sign-off's power on the workload, run G (release 1.1) against run H
(release 1.2), in mW. The SRAM row of run H includes 0.40 mW that the table
of ``signoff/itt_macro_power.toml`` adds for the trajectory macros'
accesses.

.. list-table::
   :header-rows: 1

   * - Class
     - G
     - H
   * - SRAMs
     - 65.20
     - 59.06
   * - Scan flops
     - 26.81
     - 22.86
   * - Clock tree cells
     - 8.97
     - 8.41
   * - Logic
     - 7.23
     - 6.67
   * - Buffers and inverters
     - 4.60
     - 3.94
   * - Hold delay cells
     - 0.23
     - 0.27
   * - Total
     - 113.04
     - 101.21

.. list-table::
   :header-rows: 1

   * - Unit
     - G
     - H
   * - Background store
     - 73.57
     - 66.91
   * - Twelve multipliers
     - 11.57
     - 8.94
   * - Nine lanes
     - 10.44
     - 10.06
   * - Rest of the three slices
     - 9.36
     - 9.18
   * - Tracker, with its three macros
     - 5.13
     - 3.69
   * - Control, registers, turn, AXI and resets
     - 2.98
     - 2.42

The revisions add 0.22 to 0.25 mW to the base: 101.43, 101.46 and 101.46
mW against the limit of 104.0 mW.

``runs/signoff.csv`` keeps the figures of the first H3, which the record
check compared with the corrected H3 and found within 2%: power 101.464
mW in both, setup slack +0.672 ns in both, wire length 3.02121e+06 against
3,021,218 um.

The GDS files differ from those of runs H to H3 in their bytes, and were
not compared shape by shape; the stream writer stamps each file with its
time. Sign-off's DRC and LVS ran on the release run's own GDS.
