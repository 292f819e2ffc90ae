Revision 4 and release 1.7
==========================

Revision 4 adds ``STATUS.GAP`` in metal only on revision 3's routed
layout (run K3 of release 1.6), and is the first change to take a spare
flop of the base into use. Run K4 is that layout, and release 1.7 signs it
off beside the seven levels of release 1.6.

Run K4
------

The netlist script found the set decision's nets at the data path's R0 and
R1 registers and the register block's nets about 500 um west of them. No
cluster reached both within 360 um (the best single cluster left a net
502 um away), so the set decision took cluster 41 (742 um of added wire,
farthest net 313 um) and the flag, its clear and its read took cluster 33
(1,099 um, farthest net 349 um). The joined nets kept +1.318 ns (a status
read term) to +7.556 ns (``init_r1``) of setup slack on K3's routes, against
the 0.85 ns that the reach allows for a detour and a gate.

.. code-block:: text

   Cluster for the set decision: c41, 742 um of added wire, farthest net 313 um
   Cluster for the flag: c33, 1099 um of added wire, farthest net 349 um
   Reset from net13717, the reset net of the nearest register on the slip flag's reset, 1 loads before
   Clock leaf clknet_leaf_120_core_clk: 4 sinks before, 2.468 to 2.468 ns at the slow corner, nearest pin 67 um from the flag
   Chain 4: u_datapath.u_slice0.g_quantity\[1\].u_lane.base_r5\[10\]$_DFF_P_, then spare_c33_15_sdfrbpq_1 (20 um away), then u_datapath.u_bg.g_macro\[0\].part_r4\[27\]$_DFF_P_; scan enable net7903
   Chain lengths after: 579 579 579 580 580 580 580 579
   Cells added 0, moved 0, removed 0
   Nets to route again: 31

A first layout took the scan enable from the net with room nearest the
flop in the scan enable's buffer tree, which was the port buffer's net,
with its nearest pin 530 um away, and the reset from a net of the slip
flag's reset tree. Its sign-off passed every layout check (DRC, LVS,
antennas, drop, timing at every corner and mode) but the frozen check,
whose clock tree item reported the new sink before the configuration
listed it (design review, items 105 and 110). The script now takes the
scan enable and the reset of the nearest register whose net on that pin
comes from the same source and has room, which is the chain neighbour's
own scan enable, and stops when a joined net would pass 8 loads. Run K4 is
the layout of that script. Its sign-off passed 30 checks and failed only
``record``, which had no row for the level until it was recorded
(``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 3 (K3)
     - Revision 4 (K4)
   * - Cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again against the start (sign-off)
     - 11
     - 39
   * - Setup slack, slow (ns)
     - +0.701
     - +0.701
   * - Hold slack, worst (ns)
     - +0.076
     - +0.079
   * - Power on the workload (mW)
     - 102.377
     - 102.387
   * - of it clock, sequential, combinational, macros (mW)
     - 8.599, 23.084, 11.625, 59.069
     - 8.602, 23.090, 11.626, 59.069
   * - Internal, switching, leakage (mW)
     - 86.139, 15.826, 0.012
     - 86.144, 15.831, 0.012
   * - Core skew, sign-off's figure (ps)
     - 131
     - 131
   * - IR drop, VDD
     - 0.126%
     - 0.126%
   * - Wire length (um), vias
     - 3,077,277, 276,294
     - 3,079,776, 276,415
   * - Scan chains (flops)
     - 579 (five), 580 (three)
     - 579 (four), 580 (four)

The worst path of each rank (``make rank-paths`` on each level's sign-off
netlist and extraction) moved by at most 7 ps. Setup at the slow corner and
hold at the fast corner, in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Rank
     - Setup K3
     - Setup K4
     - Hold K3
     - Hold K4
   * - R1 to R2, products
     - +0.873
     - +0.875
     - +0.132
     - +0.132
   * - R5 to R6, state
     - +0.701
     - +0.701
     - +0.504
     - +0.504
   * - R4 to R5, difference
     - +1.031
     - +1.031
     - +0.143
     - +0.143
   * - R6 to R7
     - +5.967
     - +5.962
     - +0.117
     - +0.117
   * - background read capture
     - +0.997
     - +0.998
     - +1.784
     - +1.784
   * - port A inputs
     - +1.116
     - +1.109
     - +0.290
     - +0.290
   * - register read data
     - +1.323
     - +1.324
     - +0.119
     - +0.119
   * - ``fe_valid`` in
     - +3.888
     - +3.890
     - +0.194
     - +0.196
   * - ``s_axi`` in
     - +5.762
     - +5.762
     - +0.103
     - +0.103
   * - whole design
     - +0.701
     - +0.701
     - +0.080
     - +0.080

The flop's leaf (``make eco4-spare-flop``) drove four registers of
``u_datapath.u_bg.stored_r2`` and now drives the flop as well:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Clock arrival (ns)
     - Slow K3
     - Slow K4
     - Fast K3
     - Fast K4
   * - Leaf buffer's output
     - 2.600
     - 2.626
     - 1.074
     - 1.084
   * - Its four registers
     - 2.601 to 2.602
     - 2.628
     - 1.075 to 1.076
     - 1.085 to 1.086
   * - The flop
     - 
     - 2.628
     - 
     - 1.085

The leaf comes 26 ps later at the slow corner and 10 ps at the fast one,
inside the tree's spread, and the core skew did not change. At the fast
corner hold into the leaf's four registers went from +0.178 to +0.285 ns
down to +0.167 to +0.273 ns, and out of them from +0.228 to +0.300 ns up to
+0.240 to +0.312 ns. The flop's own paths at the fast corner, in both
modes: hold into ``D`` +0.279 ns, from the chain neighbour into ``SCD``
+0.168 ns, from the flop into its chain successor +0.156 ns, and the
reset's removal +1.444 ns (from the synchronizer, functional mode) and
+1.518 ns (from ``core_rst_n``, shift mode). At the slow corner setup into
``D`` keeps +4.442 ns, the read into ``ack_rdata[10]`` +7.031 ns and the
reset's recovery +3.750 ns. Hold at the slow corner is larger on every
one of these paths: +0.497 ns into ``SCD``, +0.518 ns into the successor
and +0.486 ns into the leaf's registers at the least. Equivalence with revision 4's RTL was proved
by sign-off and by ``make eco4-equiv``, and all eight chains shifted at
their new lengths (``make eco4-scan-shift``).

Release 1.7
-----------

The release run is ``make signoff`` in a fresh clone of commit ec035b9,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt
every level from the RTL on the kit's current views, revision 4 included,
signed the eight levels off three at a time, the long-record derivative
first, and ran every own check, revision 4's equivalence, scan shift,
clock trees, mutant proofs and hand-off read-back among them. It took
2 h 11 min 40 s and ended in "Sign-off and own checks passed"
(``runs/release_1_7.txt``). Revision 4's DEF came out byte for byte equal
to run K4's, so the figures above are the release's, and ``make
eco4-spare-flop`` on the release's sign-off folders printed the same leaf
and path figures.

The routed DEFs of the other seven levels came out byte for byte equal to
release 1.6's (runs K, K1 to K3, CK, FK and TK). Their GDS files differ
from release 1.6's only inside the date fields of the library and structure
headers (2,148 to 2,166 bytes a file, 1,444 for the long-record
derivative), read record by record, so their figures are release 1.6's:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Power (mW)
     - Setup, slow (ns)
     - Hold, worst (ns)
     - Core skew, slow / fast (ps)
     - SRAM clocks early, slow (ns)
     - IR drop, VDD / VSS
   * - Base (K)
     - SIGNOFF PASS, 30 checks
     - 102.12
     - +0.873
     - +0.078
     - 124 / 78
     - 0.929 to 1.053
     - 0.126% / 0.119%
   * - Revision 1 (K1)
     - SIGNOFF PASS, 31 checks
     - 102.34
     - +0.701
     - +0.078
     - 130 / 77
     - 0.929 to 1.053
     - 0.126% / 0.120%
   * - Revision 2 (K2)
     - SIGNOFF PASS, 31 checks
     - 102.38
     - +0.701
     - +0.077
     - 131 / 77
     - 0.929 to 1.053
     - 0.126% / 0.120%
   * - Revision 3 (K3)
     - SIGNOFF PASS, 31 checks
     - 102.38
     - +0.701
     - +0.076
     - 131 / 77
     - 0.929 to 1.054
     - 0.126% / 0.120%
   * - Revision 4 (K4)
     - SIGNOFF PASS, 31 checks
     - 102.39
     - +0.701
     - +0.079
     - 131 / 77
     - 0.929 to 1.054
     - 0.126% / 0.120%
   * - Derivative (CK)
     - SIGNOFF PASS, 30 checks
     - 103.23
     - +0.691
     - +0.074
     - 123 / 93
     - 0.934 to 1.062
     - 0.135% / 0.155%
   * - Fast grade (FK)
     - SIGNOFF PASS, 30 checks
     - 123.09
     - +0.466
     - +0.096
     - 107 / 57
     - 1.303 to 1.514
     - 0.179% / 0.184%
   * - Long record (TK)
     - SIGNOFF PASS, 30 checks
     - 103.00
     - +0.785
     - +0.095
     - 122 / 77
     - 0.892 to 1.069 (512x32), 0.918 to 0.929 (2048x64)
     - 0.164% / 0.110%

The release run checks no TopMetal2 shape on the base and the derivatives
only. The same own check was run on the release's GDS of revisions 1 to 4
by hand (``make check-topmetal2 FINAL_GDS=...``), and found none; from the
commit after the release, the revisions' own checks in ``make signoff``
run it too. ``make bad-inputs``, run in the release's clone after the
release run, ended with exit 0 in 199 s: every own check failed on its bad
input as it must, revision 4's three relaxed mutant proofs
(``eco4-mutant-proofs-bad``) among them. CI
(``.ci/run``, in a fresh clone of commit ec035b9 with an empty home
folder) passed in 819 s.
