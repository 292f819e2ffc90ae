Release 1.6
===========

The release run is ``make signoff`` in a fresh clone of commit e3e4feb,
with ``build/`` empty, in a folder beside the locked limits. It rebuilt the
base, the three revisions, the compact derivative, the fast grade and the
long-record derivative from the RTL on the kit's current views (standard
cells' Liberty release 0.1.4), signed them off three at a time, the
long-record derivative first, and ran every own check, in 2 h 05 min 05 s, and
ended in "Sign-off and own checks passed" (``runs/release_1_6.txt``). The
routed DEFs of every level came out byte for byte equal to those of runs
K, K1 to K3, CK, FK and TK (record 27), so the figures below are theirs.

A first release run, on commit 7604b1c, was stopped once sign-off's drop
check had failed on the base, revision 1 and one more revision: a point of
the power sources lay on no VDD wire. The base's sources file had not been written
again since release 1.5, because the make rule that names it as the power
target's prerequisite was read before the variable was set, so ``make
all`` never ran that stage for the base. The kit's TopMetal1 tracks had
moved two of the base's straps (from 1059.38 to 1070.92 um and from
1923.50 to 1923.72 um). Commit e3e4feb sets the variable first and writes
the base's sources again, and the drop check passed on the base's layout
before the release run was repeated. Every other check of the base and
revision 1 had passed in the first run.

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
   * - Derivative (CK)
     - SIGNOFF PASS, 30 checks
     - 103.23
     - +0.691
     - +0.074
     - 123 / 93
     - 0.934 to 1.062
     - 0.135% / 0.155%
   * - Fast grade (FK), 7.143 ns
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

Beside release 1.5
------------------

Release 1.5's figures are those of its release run on the platform's
views (Liberty 0.1.3), release 1.6's those of this run on the kit's
(0.1.4). Cells are placed standard cells, fill excluded
(``scripts/cell_classes.py``); area is standard cells and SRAMs.

::

   level          setup (ns)      hold (ns)       power (mW)       cells            area (um2)
                  1.5     1.6     1.5     1.6     1.5     1.6      1.5     1.6      1.5        1.6
   base          +0.837  +0.873  +0.085  +0.078  101.21  102.12   39,239  39,602   2,127,589  2,134,881
   revision 1    +0.790  +0.701  +0.086  +0.078  101.43  102.34       -   39,732    2,130,222  2,137,481
   revision 2    +0.673  +0.701  +0.085  +0.077  101.46  102.38       -   39,786    2,130,679  2,138,214
   revision 3    +0.672  +0.701  +0.085  +0.076  101.46  102.38       -   39,786    2,130,679  2,138,214
   derivative    +0.663  +0.691  +0.081  +0.074  102.51  103.23   39,376  39,221   2,130,316  2,129,634
   fast grade    +0.662  +0.466  +0.067  +0.096  122.53  123.09       -   39,611   2,139,403  2,136,037
   long record   +0.877  +0.785  +0.076  +0.095  101.66  103.00   39,263  39,827   3,146,656  3,151,436

Core skew at the slow corner went from 136 to 124 ps on the base, 109 to
123 ps on the derivative, 128 to 107 ps on the fast grade and 109 to 122 ps
on the long record. Global routing left no overflow on any level; the
busiest gcell is at 78% (base), 77% (derivative), 89% (fast grade) and 75%
(long record). The outlines are release 1.5's, and utilization at the
floorplan is 45.9% on the base and the long record, 55.1% on the
derivative and 55.3% on the fast grade (floorplan check).

Ranks
-----

The worst path of each rank, setup at the slow corner and hold at the
fast corner (``make rank-paths`` on each level's sign-off folder,
functional constraints, 5% derates, propagated clocks). The whole-design
rows equal sign-off's setup and functional hold. The fast grade's shift
register has another name, so its state rank shows no path.

::

   setup, slow                        base    rev1    rev2    rev3   deriv    fast    long
   R1 to R2, products               +0.873  +0.873  +0.873  +0.873  +0.691  +0.466  +0.785
   R2 to R3, pair sums              +3.044  +3.046  +3.052  +3.052  +2.677  +1.588  +2.820
   R3 to R4, sum and differences    +2.318  +2.318  +2.318  +2.318  +2.133  +0.833  +2.616
   R4 to R5, difference             +1.219  +1.031  +1.031  +1.031  +1.258  +0.806  +1.160
   R5 to R6, state                  +1.048  +0.701  +0.701  +0.701  +1.097       -  +1.058
   R5 to R6, residual               +1.615  +1.530  +1.530  +1.530  +1.495  +0.790  +2.102
   R6 to R7                         +5.970  +5.968  +5.967  +5.967  +6.564  +4.897  +6.548
   background read capture          +1.010  +0.998  +0.997  +0.997  +1.027  +0.676  +0.991
   trajectory read capture          +1.067  +1.068  +1.068  +1.068  +1.111  +0.908  +4.465
   port A inputs                    +1.195  +1.187  +1.116  +1.116  +1.438  +0.846  +1.604
   port B inputs                    +2.388  +2.387  +2.387  +2.387  +1.943  +1.552  +2.396
   trajectory macro inputs          +3.979  +3.977  +3.978  +3.978  +4.038  +2.274  +3.608
   register read data               +1.412  +1.405  +1.324  +1.323  +1.409  +0.684  +1.531
   fe_button in                     +3.718  +3.717  +3.722  +3.717  +3.822  +2.232  +3.647
   fe_valid in                      +3.889  +3.888  +3.893  +3.888  +3.899  +2.335  +3.837
   tim_turn in                      +2.369  +2.374  +2.378  +2.373  +2.556  +1.259  +2.537
   tim_trigger in                   +2.676  +2.675  +2.680  +2.675  +2.742  +1.185  +2.601
   fe_residual out                  +3.320  +3.320  +3.317  +3.322  +3.321  +2.204  +3.800
   s_axi in                         +5.765  +5.765  +5.762  +5.762  +6.429  +3.285  +5.778
   s_axi out                        +7.634  +7.634  +7.633  +7.633  +7.662  +4.866  +7.482
   whole design                     +0.873  +0.701  +0.701  +0.701  +0.691  +0.466  +0.785

   hold, fast                         base    rev1    rev2    rev3   deriv    fast    long
   R1 to R2, products               +0.132  +0.132  +0.132  +0.132  +0.169  +0.134  +0.134
   R2 to R3, pair sums              +0.164  +0.163  +0.168  +0.168  +0.129  +0.121  +0.119
   R3 to R4, sum and differences    +0.100  +0.101  +0.101  +0.101  +0.110  +0.115  +0.107
   R4 to R5, difference             +0.131  +0.143  +0.143  +0.143  +0.151  +0.144  +0.137
   R5 to R6, state                  +0.495  +0.505  +0.504  +0.504  +0.461       -  +0.412
   R5 to R6, residual               +0.247  +0.197  +0.197  +0.197  +0.139  +0.174  +0.157
   R6 to R7                         +0.118  +0.117  +0.117  +0.117  +0.110  +0.127  +0.163
   background read capture          +1.783  +1.783  +1.784  +1.784  +1.811  +1.535  +1.705
   trajectory read capture          +1.767  +1.768  +1.767  +1.767  +1.778  +1.517  +2.788
   port A inputs                    +0.277  +0.277  +0.290  +0.290  +0.424  +0.648  +0.350
   port B inputs                    +0.102  +0.103  +0.104  +0.104  +0.074  +0.258  +0.106
   trajectory macro inputs          +0.099  +0.099  +0.099  +0.099  +0.075  +0.243  +0.113
   register read data               +0.119  +0.118  +0.119  +0.119  +0.156  +0.137  +0.135
   fe_button in                     +0.094  +0.095  +0.092  +0.092  +0.115  +0.169  +0.117
   fe_valid in                      +0.196  +0.197  +0.194  +0.194  +0.224  +0.230  +0.211
   tim_turn in                      +0.262  +0.261  +0.258  +0.258  +0.222  +0.140  +0.188
   tim_trigger in                   +0.144  +0.144  +0.142  +0.141  +0.153  +0.159  +0.171
   fe_residual out                  +0.186  +0.186  +0.187  +0.188  +0.163  +0.164  +0.187
   s_axi in                         +0.103  +0.103  +0.103  +0.103  +0.103  +0.096  +0.095
   s_axi out                        +0.175  +0.175  +0.175  +0.175  +0.173  +0.172  +0.199
   whole design                     +0.094  +0.095  +0.080  +0.080  +0.074  +0.096  +0.095

The products rank binds the base and the three derivatives again, and the
rounding's select (R5 to R6, state) binds the revisions. Hold at the fast
corner keeps +0.074 to +0.106 ns on the SRAM data inputs (port B and the
trajectory macros; the fast grade +0.243 ns), against the 0.02 to 0.04 ns by which the SRAMs' -55 C
view may understate the hold time at -40 C (design review, item 94).

Power by class and by unit
--------------------------

On the workload, in mW, from sign-off's instance tables
(``scripts/power/power_split.py``, without the trajectory access count):

::

   class                     base   deriv    fast    long
   SRAMs                    58.67   58.67   69.97   58.66
   scan flops               22.93   23.21   28.01   23.12
   clock tree cells          8.56    8.39   10.15    8.87
   logic                     7.00    7.09    8.88    6.98
   buffers and inverters     4.11    4.76    4.75    4.26
   hold delay cells          0.45    0.31    0.33    0.35
   spare gates and flops     0.00    0.39    0.52    0.00

   unit                      base   deriv    fast    long
   u_datapath.u_bg          66.94   67.22   79.99   67.79
   u_datapath.u_slice0       9.60    9.99   11.75    9.48
   u_datapath.u_slice1       9.70    9.76   11.69    9.94
   u_datapath.u_slice2       9.61    9.63   12.03    9.53
   u_tracker                 3.35    3.35    3.70    2.80
   u_datapath                1.34    1.33    1.46    1.35
   u_regs                    0.54    0.63    0.80    0.74
   u_axi                     0.49    0.41    0.44    0.47

Each level draws 0.6 to 1.3 mW more than in release 1.5. The rise lies in
the standard cells, mostly the scan flops and logic whose input loads the
kit's views raise, and in the hold delay cells (425 on the base against
219), since early paths are faster on the new views. The long record's
clock tree grew (8.87 mW against 8.03); it keeps 1.0 mW under its goal.

Every level passed DRC with the kit's deck and LVS, on the kit's
technology LEF and SRAM GDS. Revision 3's three spares keep +2.301 ns of
setup slack at the slow corner and +0.666 ns of hold slack at the fast
corner on their worst paths, both into ``u_datapath.write_r1`` (``make
eco3-spare-paths`` on this run's sign-off). ``make bad-inputs`` in a clone
of commit 7604b1c, whose bad-input rules are e3e4feb's, showed each own
check failing on its bad input (6 min 16 s), and CI (``.ci/run`` with an
empty home folder) passed on a fresh clone of 7604b1c in 798 s.

What was not run
----------------

The antenna check of the kit's stricter deck and sign-off's extra DRC
rules (left out of a release run over 10,000 cells) were not run. The
static drop is sign-off's, from the chip's straps at a 100 um pitch.
