Release 1.8
===========

Release 1.8 adds the tall derivative (level ``itt-v``, run V16, record 30)
beside the eight levels of release 1.7. Its release run is ``make
signoff`` in a fresh clone of commit 7ea64f6 with ``build/`` empty, beside
the locked limits: 2 h 31 min 31 s, ending in "Sign-off and own checks
passed" with exit 0. The excerpt of its console output
is ``runs/release_1_8.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Power (mW)
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Core skew, slow (ps)
   * - itt (K)
     - SIGNOFF PASS, 30 checks
     - 102.12
     - +0.873
     - +0.078
     - 124
   * - itt-eco1 (K1)
     - SIGNOFF PASS, 31
     - 102.34
     - +0.701
     - +0.078
     - 130
   * - itt-eco2 (K2)
     - SIGNOFF PASS, 31
     - 102.38
     - +0.701
     - +0.077
     - 131
   * - itt-eco3 (K3)
     - SIGNOFF PASS, 31
     - 102.38
     - +0.701
     - +0.076
     - 131
   * - itt-eco4 (K4)
     - SIGNOFF PASS, 31
     - 102.39
     - +0.701
     - +0.079
     - 131
   * - itt-c (CK)
     - SIGNOFF PASS, 30
     - 103.23
     - +0.691
     - +0.074
     - 123
   * - itt-f (FK), 7.143 ns
     - SIGNOFF PASS, 30
     - 123.09
     - +0.466
     - +0.096
     - 107
   * - itt-t (TK)
     - SIGNOFF PASS, 30
     - 103.00
     - +0.785
     - +0.095
     - 122
   * - itt-v (V16)
     - SIGNOFF OPEN, 29 checks pass and the goals are open
     - 104.13
     - +0.838
     - +0.085
     - 115

Skew is sign-off's figure. The tall derivative's open item is its power
goal, on the pending list with its figure and what limits it.

The eight earlier levels were built again from synthesis in the clone. Their
routed DEFs are byte for byte equal to release 1.7's (compared with ``cmp``
against the release 1.7 clone's), and their GDS, read record by record with
the date fields of the library and structure headers masked, differ in
nothing else. The tall derivative's routed DEF and GDS are equal, in the same
way, to those of run V16 in the working build.

The summary of ``make signoff`` at this commit prints ``PASS  sign-off
command: itt_v``, since it counted a verdict by its exit status and an open
verdict exits 0; the level's own verdict line above it reads ``SIGNOFF OPEN
itt-v``. From commit 58d5b52 the summary names an open level as open.

Every own check of the run passed, the tall derivative's among them: its
floorplan against its own outline, span and order (32 items), the shift of
its eight chains, unknown outputs after reset, TopMetal2, its clock trees
at both corners (115 and 103 ps, SRAM clocks 0.947 to 1.059 ns ahead at
the slow corner), its final netlist's proof against its RTL, its mutant
proofs (survivors 10, 17 and 96 of revision 4's draw) and the read-back of
its hand-off views. ``make bad-inputs`` in the release's clone then ended
with exit 0 in 3 min 42 s, the tall derivative's floorplan check failing on
the base's layout as it must (``outline`` and ``south_span``) and its
mutant proofs failing once their rules are dropped.

CI (``.ci/run`` in a fresh clone, empty ``HOME``) passed on commit 7ea64f6
in 935 s while the release run went on.
