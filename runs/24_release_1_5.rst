Release 1.5
===========

The release run is ``make signoff`` in a fresh clone of commit 67d1298,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt the
base, the three revisions, the compact derivative, the fast grade and the
long-record derivative from the RTL, signed them off three at a time, the
long-record derivative first, and ran every own check, in 2 h 23 min 35 s, and
ended in "Sign-off and own checks passed" (``runs/release_1_5.txt``).
The routed DEFs of every level came out byte for byte equal to those of
runs H, H1 to H3, CD8, FA8 and T6, so the figures below are theirs.

A first release run, on commit 84365ce, signed off all seven levels and
passed every other own check, but the rule of ``make signoff`` for the
long-record derivative's own checks named two make variables that an
earlier change had removed. Its floorplan and clock tree checks therefore
read no layout and failed (``no layout /layout/final.def``). Commit 67d1298
points the rule at the level's sign-off folder, and the release run was
repeated on it. The same checks had passed on run T6's sign-off folder
before (record 23).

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
   * - Fast grade (FA8)
     - SIGNOFF PASS, 30 checks
     - 122.53
     - +0.662
     - +0.067
     - 128 / 72
     - 1.538 to 1.629
   * - Long record (T6)
     - SIGNOFF PASS, 30 checks
     - 101.66
     - +0.877
     - +0.076
     - 109 / 81
     - 0.904 to 1.156 (512x32), 1.041 to 1.047 (2048x64)

The fast grade runs at 7.143 ns and every other level at 8.525 ns. Skew
and SRAM clocks are the own check's, on sign-off's netlist and parasitics.
Besides the sign-off of each level, the run passed every level's own checks
on sign-off's netlist and parasitics, each derived level's netlist proof
against its RTL, the long-record derivative's read capture proof and its
mutant proofs, the mutant proofs of the other levels, the differential runs
of the fast grade and the long-record derivative against the derivative
(eight seeds of 500,000 cycles each), the fast grade's register proof, the
differential run and proofs against release 1.1, and the read-back of the
hand-off views of all seven levels. ``make bad-inputs``, run in the first
release run's clone after that run (its bad-input rules are those of
commit 67d1298), showed each own check failing on its bad input.

Long-record derivative beside the derivative
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative (CD8)
     - Long-record derivative (T6)
   * - Core clock
     - 8.525 ns (117.3 MHz)
     - 8.525 ns (117.3 MHz)
   * - Setup slack, slow corner
     - +0.663 ns
     - +0.877 ns (at least +0.43 kept)
   * - Hold slack, worst corner and mode
     - +0.081 ns
     - +0.076 ns
   * - Power on the workload, typical corner
     - 102.51 mW
     - 101.66 mW (at most 104.0)
   * - Trajectory access count in it
     - 0.40 mW
     - 0.75 mW
   * - Static IR drop, VDD and VSS
     - 0.137%, 0.138%
     - 0.112%, 0.158%
   * - Core skew, slow and fast
     - 109 and 82 ps
     - 109 and 81 ps (at most 150)
   * - SRAM clocks ahead, slow
     - 1.107 to 1.195 ns
     - 512x32 0.904 to 1.156 ns, 2048x64 1.041 to 1.047 ns
   * - AXI and core insertion match, slow and fast
     - +74 and +64 ps
     - +52 and +49 ps
   * - Die
     - 2,486.40 x 1,553.58 um, 3,862,821 um2
     - 3,316.80 x 2,071.44 um, 6,870,553 um2
   * - Cells after synthesis
     - 28,486
     - 29,267
   * - Placed cells, fill aside
     - 39,376
     - 39,263
   * - Cell area, utilization at the floorplan
     - 634,060 um2, 55.1%
     - 617,204 um2, 46.0%
   * - Spare clusters, share, reach
     - 40, 1.63%, 339 um
     - 43, 1.75%, 310 um
   * - Routed signal wire
     - 3.04 m
     - 3.05 m
   * - Global route overflow
     - none
     - none, busiest gcell 79%

The worst setup path of each rank at the slow corner, timed in OpenSTA on
each sign-off's netlist and slow extraction with the standard cells' view
that sign-off reads, 5% derates and propagated clocks. The figures equal
sign-off's worst setup (+0.663 and +0.877 ns):

::

   group                           derivative   long record   long record's worst path
   R1 to R2, products                  +0.663       +0.877    coefficient_r1 to corrected
   R2 to R3, pair sums                 +2.967       +3.309
   R3 to R4, sum and differences       +2.474       +3.110
   R4 to R5, difference                +1.316       +1.316    part_r4 to difference_r5
   R5 to R6, state                     +0.980       +0.921    shift to state_r6
   R5 to R6, residual                  +1.797       +2.172
   R6 to R7                            +6.428       +6.699
   background read capture             +1.200       +1.132    A_DOUT to stored_r2
   trajectory read capture             +0.958       +5.177    A_DOUT to read_data, two cycles
   port A inputs                       +1.189       +1.565    turn marker to a port A enable
   port B inputs                       +2.242       +3.414
   trajectory macro inputs             +4.003       +3.609    data_q to A_DIN
   fe_button, fe_valid in          +3.864, +4.189  +3.881, +4.178
   tim_turn, tim_trigger in        +2.142, +2.828  +2.799, +2.751
   fe_residual out                     +3.610       +3.807
   s_axi in, out                   +6.206, +7.966  +5.119, +7.995

The trajectory read arrives 10.72 ns after the launching edge and is
captured at 17.05 ns. Its hold at the launch edge keeps +7.88 ns at the slow
corner.

Power on the workload by class and by unit, from sign-off's instance tables
(``scripts/power/power_split.py``, without the trajectory access count):

::

   class                    derivative (CD8)   long record (T6)
   SRAMs                         58.67              58.66
   scan flops                    23.19              23.20
   clock tree cells               8.54               8.03
   logic                          6.70               6.60
   buffers and inverters          4.37               4.18
   spare gates and flops          0.40               0.00
   hold delay cells               0.24               0.25

   unit                     derivative (CD8)   long record (T6)
   u_datapath.u_bg               67.01              67.22
   u_datapath.u_slice0           10.02               9.60
   u_datapath.u_slice1            9.50               9.31
   u_datapath.u_slice2            9.65               9.37
   u_tracker                      3.07               2.79
   u_datapath                     1.29               1.42
   u_regs                         0.63               0.62
   u_axi                          0.35               0.42

The spare flops' clocks are tied (0.40 mW) and each leaf drives six sinks,
which keeps the tree at 8.03 mW in the larger die. The tracker draws less
without its row register. The 2048x64 costs 0.35 mW more than the 512x64 in
the access count (0.75 against 0.40 mW), as the plan predicted.

Cells by class (``scripts/cell_classes.py``):

::

   class                    derivative (CD8)   long record (T6)
   logic                         19,989             20,012
   scan flops                     4,635              4,477
   buffers and inverters          9,596              9,893
   clock tree cells               1,842              1,468
   tie cells                      2,230              2,236
   hold delay cells                 200                231
   spare gates and flops            640                688

Routed signal wire by layer (``scripts/wire_by_layer.py``):

::

   layer      derivative (CD8)    long record (T6)
   Metal1        104.0 mm  3.4%      98.6 mm  3.2%
   Metal2        718.8 mm 23.6%     687.3 mm 22.5%
   Metal3       1020.7 mm 33.6%    1097.4 mm 36.0%
   Metal4        545.1 mm 17.9%     503.5 mm 16.5%
   Metal5        651.5 mm 21.4%     665.4 mm 21.8%
   total        3040.1 mm          3052.3 mm

A timing of both layouts with the kit's own slow view of the standard
cells (release 0.1.4), which is slower than the flow platform's copy
(0.1.3) that the flow and sign-off read, gives +0.333 ns for the
derivative and +0.563 ns for the long-record derivative on the same worst
paths. The derivative would then keep less than the +0.43 ns margin. The
sign-off command chooses its view, and the project's figures are its.

Not checked here: the hand-off views at the chip level, and power at any
corner other than the typical one.
