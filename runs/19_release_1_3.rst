Release 1.3
===========

The release run is ``make signoff`` in a fresh clone of commit 31ffb79,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt
the base, the three revisions and the compact derivative from the RTL,
signed them off three at a time and ran every own check, in 86 min 32 s,
and ended in "Sign-off and own checks passed". The routed layouts of the base and the three
revisions came out byte for byte equal in their DEFs to release 1.2's,
and the derivative's to run CD8's (record 18), so their figures are
theirs.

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

Skew and SRAM clocks are the own check's, on sign-off's netlist and
parasitics. The derivative's bus tree stands +74 ps (slow) and +64 ps
(fast) from its core tree, within 150 ps.

The derivative beside the base
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (H)
     - Derivative (CD8)
   * - Die (um)
     - 2,715.36 x 1,697.22
     - 2,486.40 x 1,553.58
   * - Die area (um2)
     - 4,608,563
     - 3,862,821 (-16.2%)
   * - Utilization at the floorplan
     - 45.9%
     - 55.1%
   * - Global route overflow, tightest gcell
     - 0, 78%
     - 0, 77%
   * - Routed wire, Metal1 (mm)
     - 92.6
     - 104.0
   * - Metal2
     - 712.0
     - 718.8
   * - Metal3
     - 1,031.9
     - 1,020.7
   * - Metal4
     - 518.6
     - 545.1
   * - Metal5
     - 623.6
     - 651.5
   * - Total
     - 2,978.7
     - 3,040.1
   * - Setup, slow / hold, worst (ns)
     - +0.837 / +0.085
     - +0.663 / +0.081
   * - Static IR drop, worst rail
     - 0.130%
     - 0.138%
   * - Placed cells, fill excluded
     - 39,239
     - 39,376

The derivative's wire is 2% longer than the base's in a die 16% smaller:
its trajectory buses run along channel 2 to the tracker, and its buses
between the band and the second row take the first row's gaps
(``scripts/wire_by_layer.py`` on the two final DEFs).

Power on the workload by class and by unit, from sign-off's instance
tables (``scripts/power/power_split.py``, which leaves out the 0.40 mW
that the trajectory access count adds to each total):

::

   class                    base (H)   derivative (CD8)
   SRAMs                      58.66      58.67
   scan flops                 22.86      23.19
   clock tree cells            8.41       8.54
   logic                       6.67       6.70
   buffers and inverters       3.94       4.37
   spare gates and flops       0.00       0.40
   hold delay cells            0.27       0.24

   unit                     base (H)   derivative (CD8)
   u_datapath.u_bg            66.91      67.01
   u_datapath.u_slice0         9.53      10.02
   u_datapath.u_slice1         9.37       9.50
   u_datapath.u_slice2         9.29       9.65
   u_tracker                   3.29       3.07
   u_datapath                  1.29       1.29
   u_regs                      0.57       0.63
   u_axi                       0.41       0.35
   other and unattributed      0.10       0.64

The derivative draws 1.30 mW more than the base: 0.40 mW in the spare
flops, whose clock pins its tree reaches, 0.43 mW in buffers and
inverters, 0.33 mW in scan flops and 0.13 mW in the clock tree. On the
base's own outline revision 3 drew 0.25 mW more than the base. The split
gives the spare flops, whose names hold no unit, to no unit.

Cells by class, from ``scripts/cell_classes.py`` on the final DEFs:

::

   class                    base (H)   derivative (CD8)
   logic                     19,916     19,989
   scan flops                 4,623      4,635
   buffers and inverters      9,537      9,596
   clock tree cells           1,787      1,842
   tie cells                  2,230      2,230
   hold delay cells             219        200
   antenna diodes                 3          4
   spare gates and flops        672        640
   spare tie cells              252        240
   placed cells              39,239     39,376

Own checks
----------

Every own check passed: 189 verdict lines and no failure
(``runs/release_1_3.txt``). For the derivative they are the floorplan,
scan and spare targets against its own outline (32 rows), the shift
through its eight chains, no unknown control output after reset, no
TopMetal2, its clock trees at both corners on sign-off's parasitics, the
equivalence of its final netlist with its patched RTL, the mutant proofs
on its RTL and the read-back of its hand-off views. The differential run,
the clock-gate proof and the new proof of the trajectory entries' data
gate passed against release 1.1. ``make bad-inputs``, run afterwards on
the release run's build, showed every own check failing on its bad input,
the derivative's floorplan check and mutant proofs among them, and exited
with success.

The derivative's bench, coverage and mutant draw passed on its patched
RTL: 28 of 30 drawn mutants and 20 of 20 control mutants caught, with the
base's two survivors, whose proofs pass on the derivative's RTL too.
