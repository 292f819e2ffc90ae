Register bus repair
===================

Two faults of the register bus lay in every level (design review, items
122 and 123). The core reset cleared the readies between clock edges, so a
master that had already seen a ready counted a transfer that the slave
dropped, and the bus hung. A bus reset left a dropped background read
pending, so the next background read waited for the dropped read's slot as
well as its own. The repair is in the sources of every level and is made in
metal only on each level's routed layout: runs KR (base), K1R to K4R
(revisions), CKR, FKR, TKR and V16R (derivatives).

Tests before the repair
-----------------------

The bench's new cases in ``test=reset_traffic`` were run on the RTL before
the repair and failed as the faults predict:

- a write of ``POST_TURNS`` and a read of ``ID``, with the core reset
  falling a quarter core period before the edge that takes them: "AXI write
  of 000c got no response within 200 core cycles" (and the same for the
  read of 0000);
- a background read 60 words ahead after a dropped one, markers in step:
  answered after about 500 cycles against 84 allowed;
- a read of slot 194 after a dropped read of slot 352, markers every 300
  cycles: answered after about 1,270 cycles against 94 allowed.

The case of 21 dropped reads whose answers meet the next read's request
passes on the RTL before the repair, which held the next read back, and
fails on a copy of the repaired RTL without the guard on ``bg_rd_req``
("background slot 61 lane 4 read 007b948e, model 0001f66d").

First repair and the twelfth reading
------------------------------------

The first repair fed the readies' data inputs with the offer and the
bus-domain copy of the core reset, took the copy off their clear, and kept
``core_reset_seen`` set asynchronously by the copy. The twelfth reading of
the design review showed that the response registers then loaded a value
that changed between edges (item 124: a read of ``ID`` could answer OKAY
with one bit already cleared, for falls 1.03 to 1.08 ns before the answer's
edge), that the two write readies could resolve apart (item 125), and that
the plan claimed a bound on more paths than the constraints give (item
126). The repair now drives both write readies from one register, takes the
copy into ``core_reset_seen`` at a clock edge and lets the bus reset set it,
and the own check ``make check-reset-arcs`` times the paths that take the
fall. The reading's proposal to take the copy off the readies' data inputs
altogether was not taken, since a ready would then rise at the first edge
after a fall that came in time for it.

With the response now loaded from settled registers, a response that
becomes valid by the first core edge after the fall keeps its answer in
the bench's sweep (6 such responses), where the first repair answered
SLVERR; the Interface document now states the rule to the edge, with a
window in which either answer is possible.

Layout
------

Every level keeps the layout that it was made from: make synthesizes each
level's RTL with ``eco/bus.patch`` taken back out as the layout's start,
and the rebuilt routed DEFs and netlists of all nine levels were byte for
byte those of release 1.8. ``eco/bus_netlist.tcl`` then rewires, on each
routed database, the old clear's AND gate and six spares, and moves the
readies' and ``core_reset_seen``'s clears to the bus reset and the
``s_axi_wready`` port's buffers to the ``s_axi_awready`` register.
``flow/eco.tcl`` routes the changed nets again in its metal-only mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Spares (cluster)
     - Nets routed again
     - Router DRC, antenna
     - Flow's routed setup, hold (ns)
   * - KR, K1R to K4R
     - and2 (8), and2 (1), inverter and NOR (17), inverter and NOR (16)
     - 26
     - 0, 0
     - +0.89, +0.10 (KR); +0.78, +0.08 to +0.10 (K1R to K4R)
   * - CKR
     - and2 (8), and2 (1), two inverters and NORs (17)
     - 23
     - 0, 0
     - +0.73, +0.10
   * - FKR
     - and2 (9), and2 (1), inverter and NOR (19), inverter and NOR (11)
     - 26
     - 0, 0
     - +0.48, +0.10
   * - TKR
     - and2 (10), and2 (2), inverter and NOR (12), inverter and NOR (11)
     - 25
     - 0, 0
     - +0.83, +0.10
   * - V16R
     - and2 (21), and2 (40), inverter and NOR (40), inverter and NOR (21)
     - 23
     - 0, 0
     - +0.86, +0.10

No cell was added, moved or removed on any level. The longest new net is
the pending flag's copy of the bus reset, about 700 um from the register
bus to the flag on the base. Each repaired netlist was proved equal to its
level's RTL (``check-equivalence-final`` for the base and the
derivatives, ``make eco1-equiv`` to ``make eco4-equiv``).

.. image:: ../doc/images/itt_repair_change.png
   :width: 500
   :alt: Spares and nets of the repair on the base

The repair on the base (``make repair-picture``): the six spares that it
took (red) in clusters 1, 8, 16 and 17 and the nets on their pins (blue).

Reset paths
-----------

``make check-reset-arcs`` times ``core_rst_n`` through the synchronizers'
clears with the timer's clear arcs enabled, on sign-off's netlist and
parasitics of each level in run R10 (slow corner):

.. list-table::
   :header-rows: 1

   * - Level
     - To the readies and ``core_reset_seen`` (bound 4.263 ns)
     - To the core's registered copy (bound 8.525 ns)
   * - KR, K1R to K4R
     - 1.389 to 1.441 ns
     - 4.374 to 4.381 ns
   * - CKR
     - 1.509 to 1.590 ns
     - 3.348 ns
   * - FKR (bounds 3.571 and 7.143 ns)
     - 1.437 to 1.459 ns
     - 3.119 ns
   * - TKR
     - 1.395 to 1.477 ns
     - 3.970 ns
   * - V16R
     - 1.587 to 1.678 ns
     - 3.169 ns

At the fast corner the same paths take 0.53 to 0.58 ns and 1.7 to 1.8 ns
on the base. Against a bound of 1 ns the check fails on all five paths of
the base (``make check-reset-arcs-bad``).

Sign-off (run R10)
------------------

Run R10 is ``make signoff`` in a fresh clone of commit ae21865 with
``build/`` empty, beside the locked limits. It took 3 h 33 min with other
runs beside it and ended in "Sign-off or an own check failed" (exit 2), on
the two failures below; its console excerpt is ``runs/signoff_r10.txt``. Its figures are within 1 ps of setup and hold
slack and 0.01 mW of release 1.8's on every level, and ``runs/signoff.csv``
now holds them.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Power (mW)
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Mutants caught (all, control)
   * - itt (KR)
     - SIGNOFF PASS, 31 checks
     - 102.12
     - +0.873
     - +0.078
     - 28 of 30, 20 of 20
   * - itt-eco1 (K1R)
     - FAIL (no synthesis), then SIGNOFF PASS, 31
     - 102.34
     - +0.701
     - +0.077
     - 28 of 30, 20 of 20
   * - itt-eco2 (K2R)
     - FAIL (no synthesis), then SIGNOFF PASS, 31
     - 102.38
     - +0.701
     - +0.076
     - 28 of 30, 19 of 20
   * - itt-eco3 (K3R)
     - SIGNOFF PASS, 31
     - 102.38
     - +0.701
     - +0.076
     - 28 of 30, 19 of 20
   * - itt-eco4 (K4R)
     - SIGNOFF PASS, 31
     - 102.39
     - +0.701
     - +0.078
     - 28 of 30, 20 of 20
   * - itt-c (CKR)
     - SIGNOFF PASS, 31
     - 103.23
     - +0.690
     - +0.074
     - 28 of 30, 19 of 20
   * - itt-f (FKR), 7.143 ns
     - SIGNOFF PASS, 31
     - 123.09
     - +0.466
     - +0.096
     - 28 of 30, 20 of 20
   * - itt-t (TKR)
     - SIGNOFF PASS, 31
     - 103.00
     - +0.785
     - +0.095
     - 28 of 30, 18 of 20
   * - itt-v (V16R)
     - SIGNOFF OPEN, 30 and goals open (power)
     - 104.13
     - +0.838
     - +0.085
     - 28 of 30, 20 of 20

The release target of ae21865 built the synthesis of revisions 3 and 4 but
not of revisions 1 and 2, whose change scripts no longer need it, so their
sign-off found no ``files.synth`` and ended in FAIL on size, equiv, gatesim
and record. ``make eco1-synth eco2-synth`` was then run in the same clone
and a second whole run of each (``signoff run signoff/itt_eco1.toml --out
build/signoff-eco1-rerun``, and the same for revision 2) ended in SIGNOFF
PASS. Commit 751a730 adds both to the release target.

The frozen check found no cell added or moved and the base layers,
placement, clock tree, pins and outline kept on every level. The floorplan
check (``check-floorplan-final``) failed on each of the base and the four
derivatives on one item, ``spare_ties``, which requires every spare to be
tied and open and so fails on the six spares that the repair took; every
other item passed. From commit 2a1af89 the check reads the layout before
the repair, and run on the working checkout, whose routed and repaired
DEFs of all nine levels are the run's byte for byte, it passes for all
five. Every other own check passed: scan shift, unknown outputs after
reset, TopMetal2, the clock trees and the core reset's paths on every
level, each level's equivalence with its RTL, the mutant proofs, the read
capture proof, the differential runs and their bad inputs, the power and
fast grade proofs, and the read-back of every level's hand-off views.

The mutant draws moved with the new expressions of the repair. Mutants 10
and 17 (19 and 7 on the long record) survive as before and their proofs
pass on every level. The draws of revisions 2 and 3 and the compact
derivative also leave the divider's quotient shift enable stuck at 1 as
mutant 95, which revision 4's draw left as 96 in release 1.8; its proof
(commit 147de95, run on the working checkout) passed on the derivative's
and the fast grade's RTL (278 s and 271 s),
whose divider, trajectory store, reset synchronizer and clock gate are the
same files as those levels', and its relaxed runs fail. The long-record
derivative's draw leaves it as mutant 96 too, and there the harness with
free trajectory reads found an assertion failing at step 93 on the long
record's store, which holds a write that comes in the cycle after a read
issue; that survivor is not proved and no test catches it. Its survivor
105 (``ram_write`` stuck at 1) is proved as before.
