Release 1.5 on the kit's current views
======================================

Release 1.5 was synthesized, laid out and signed off with the flow
platform's copy of the standard-cell views (Liberty release 0.1.3) and of
the single-port SRAMs. The locked limits now time every level at the
specification's three corners with the kit's current standard-cell Liberty
(release 0.1.4), and each SRAM is read from the kit's current release. This
record times and measures the seven routed DEFs of release 1.5, unchanged,
on those views, before any change to the flow.

Sign-off ran ``--only slack,electrical,clocks,power`` on each release 1.5
DEF with the locked corners and the SRAM views of the kit, in a clone of
commit 67d1298 given the new limits and macro entries. The DEFs name the
platform's via rules, so sign-off read them with its default technology
LEF, the platform's. The own clock tree check measured skew and SRAM
offsets on the same extractions with the kit's views, and
``make rank-paths`` timed the worst path of each rank in the static timer
on each sign-off netlist and extraction, one corner a session.

Main figures
------------

Slack is sign-off's: setup at the slow corner in the functional mode, hold
the worst of every corner and mode. Release 1.5's figures are those of its
release run on the platform's views.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 0.1.3 / 0.1.4 (ns)
     - Hold, 0.1.3 / 0.1.4 (ns)
     - Power, 0.1.3 / 0.1.4 (mW)
     - Skew slow / fast (ps)
     - SRAM clocks ahead, slow (ns)
   * - Base (H)
     - +0.837 / +0.524
     - +0.085 / +0.032
     - 101.21 / 101.92
     - 136 / 82
     - 0.916 to 1.059
   * - Revision 1 (H1)
     - +0.790 / +0.514
     - +0.086 / +0.032
     - 101.43 / 102.14
     - 134 / 84
     - 0.918 to 1.060
   * - Revision 2 (H2)
     - +0.673 / +0.416
     - +0.085 / +0.032
     - 101.46 / 102.17
     - 134 / 84
     - 0.917 to 1.060
   * - Revision 3 (H3)
     - +0.672 / +0.416
     - +0.085 / +0.032
     - 101.46 / 102.18
     - 134 / 84
     - 0.917 to 1.060
   * - Derivative (CD8)
     - +0.663 / +0.333
     - +0.081 / +0.042
     - 102.51 / 103.23
     - 108 / 82
     - 1.107 to 1.196
   * - Fast grade (FA8)
     - +0.662 / +0.387
     - +0.067 / +0.039
     - 122.53 / 123.40
     - 128 / 72
     - 1.537 to 1.629
   * - Long record (T6)
     - +0.877 / +0.563
     - +0.076 / +0.054
     - 101.66 / 102.38
     - 109 / 81
     - 0.904 to 1.156 (512x32), 1.041 to 1.048 (2048x64)

Every slack, electrical, clock and power item passed. Three levels fall
under the setup margin that the specification keeps (5% of the period):
revisions 2 and 3 at +0.416 ns and the derivative at +0.333 ns against
+0.43 ns. The fast grade keeps +0.387 ns against its +0.357 ns. Skew and
SRAM offsets moved by at most 3 ps.

Setup at the typical corner is +2.83 to +3.22 ns (fast grade +1.62 ns), and
at the fast corner +3.22 to +3.50 ns (fast grade +1.96 ns). Hold at the
slow corner stays at +0.149 to +0.290 ns. In the shift mode the worst hold
is at the fast corner: +0.081 ns (base and revisions), +0.057 ns
(derivative), +0.039 ns (fast grade) and +0.054 ns (long record).

Ranks
-----

The worst path of each rank, setup at the slow corner and hold at the fast
corner (``make rank-paths``, functional constraints, 5% derates, propagated
clocks). The whole-design rows equal sign-off's setup at the slow corner
and its functional hold at the fast corner; the worst hold of the fast
grade and the long record lies in the shift mode (+0.039 and +0.054 ns),
which this table does not time. The fast grade's shift register has
another name, so its state rank shows no path.

::

   setup, slow                        base    rev1    rev2    rev3   deriv    fast    long
   R1 to R2, products               +0.524  +0.524  +0.524  +0.524  +0.333  +0.387  +0.563
   R2 to R3, pair sums              +3.058  +3.065  +3.064  +3.064  +2.813  +1.192  +3.141
   R3 to R4, sum and differences    +2.454  +2.454  +2.452  +2.452  +2.214  +0.851  +2.835
   R4 to R5, difference             +1.102  +0.516  +0.516  +0.516  +0.987  +0.594  +0.998
   R5 to R6, state                  +0.846  +0.514  +0.514  +0.514  +0.615       -  +0.596
   R5 to R6, residual               +1.323  +1.272  +1.264  +1.264  +1.522  +0.798  +1.866
   R6 to R7                         +6.569  +6.569  +6.566  +6.566  +6.388  +5.082  +6.655
   background read capture          +1.017  +1.018  +1.016  +1.016  +1.139  +0.815  +1.082
   trajectory read capture          +0.779  +0.779  +0.778  +0.778  +0.896  +0.892  +5.115
   port A inputs                    +1.309  +1.288  +0.470  +0.470  +0.979  +0.734  +1.346
   port B inputs                    +2.863  +2.863  +2.862  +2.862  +2.116  +1.805  +3.303
   trajectory macro inputs          +3.691  +3.690  +3.692  +3.692  +3.931  +2.023  +3.519
   register read data               +1.269  +1.264  +0.416  +0.416  +1.252  +1.005  +1.114
   fe_button in                     +3.769  +3.771  +3.772  +3.771  +3.821  +2.321  +3.837
   fe_valid in                      +3.870  +3.873  +3.873  +3.873  +4.145  +2.411  +4.135
   tim_turn in                      +2.726  +2.728  +2.728  +2.728  +2.100  +1.282  +2.755
   tim_trigger in                   +2.652  +2.619  +2.617  +2.616  +2.786  +1.045  +2.707
   fe_residual out                  +3.655  +3.653  +3.655  +3.655  +3.601  +1.911  +3.801
   s_axi in                         +5.846  +5.841  +5.841  +5.841  +6.127  +3.264  +5.004
   s_axi out                        +7.897  +7.897  +7.897  +7.897  +7.963  +4.889  +7.991
   whole design                     +0.524  +0.514  +0.416  +0.416  +0.333  +0.387  +0.563

   hold, fast                         base    rev1    rev2    rev3   deriv    fast    long
   R1 to R2, products               +0.161  +0.162  +0.161  +0.161  +0.151  +0.173  +0.161
   R2 to R3, pair sums              +0.106  +0.105  +0.106  +0.106  +0.130  +0.102  +0.122
   R3 to R4, sum and differences    +0.111  +0.110  +0.111  +0.111  +0.089  +0.118  +0.092
   R4 to R5, difference             +0.159  +0.138  +0.138  +0.138  +0.148  +0.152  +0.164
   R5 to R6, residual               +0.214  +0.215  +0.215  +0.215  +0.202  +0.213  +0.233
   R6 to R7                         +0.139  +0.139  +0.139  +0.139  +0.074  +0.099  +0.120
   background read capture          +1.745  +1.741  +1.741  +1.741  +1.721  +1.505  +1.772
   trajectory read capture          +1.771  +1.771  +1.772  +1.772  +1.736  +1.515  +2.897
   port A inputs                    +0.298  +0.298  +0.348  +0.347  +0.405  +0.584  +0.318
   port B inputs                    +0.053  +0.055  +0.054  +0.054  +0.042  +0.213  +0.058
   trajectory macro inputs          +0.032  +0.032  +0.032  +0.032  +0.072  +0.258  +0.077
   fe_button in                     +0.084  +0.081  +0.085  +0.087  +0.078  +0.090  +0.079
   s_axi in                         +0.091  +0.091  +0.091  +0.091  +0.083  +0.075  +0.083
   whole design                     +0.032  +0.032  +0.032  +0.032  +0.042  +0.039  +0.054

The products rank (R1 to R2) binds the base and the three derivatives, as
in release 1.5, and lost 0.27 to 0.33 ns. Revision 1 is bound by the
rounding's select (R4 to R5 and R5 to R6, state, +0.514 ns). Revisions 2
and 3 are bound by the turn counter's read into the register read data,
which the turn slip change lengthened: from the turn marker register to
``ack_rdata`` at +0.416 ns. Their port A address lost 0.82 ns to the same
change. Hold at the fast corner binds on the SRAM data pins: the
trajectory macros' A_DIN (+0.032 ns) and the background macros' B_DIN
(+0.053 ns) on the base.

Electrical limits and power
---------------------------

No pin is over a limit at any corner. The worst capacitance is an SRAM
output (A_DOUT of a background 512x32): 32 to 35 fF against the 64 fF that
the kit's Liberty now states (the fast grade's 14 fF), so the corrected
limit binds nowhere. The worst slew is 0.29 to 0.35 ns against 0.595 ns at
the slow corner, on SRAM address and data inputs, and the fanout limit of 8
is reached and not passed.

Power by class, in mW, from sign-off's instance tables
(``scripts/power/power_split.py``):

::

   class                    base    deriv    fast    long
   SRAMs                   58.66    58.67   69.97   58.66
   scan flops              22.96    23.29   27.69   23.20
   clock tree cells         8.58     8.71   10.53    8.19
   logic                    7.01     7.04    8.54    7.11
   buffers and inverters    4.04     4.48    5.34    4.19
   spare gates and flops    0.00     0.40    0.53    0.00
   hold delay cells         0.27     0.24    0.32    0.26

Each level draws 0.7 to 0.9 mW more than on release 0.1.3. The SRAMs'
share is unchanged, and the rise lies in the standard cells: on the
derivative, 0.10 mW in the scan flops, 0.17 in the clock tree, 0.34 in the
logic and 0.11 in buffers and inverters. Every level
stays under its limit (104.0 mW, the fast grade 124.0 mW).

What the views change
---------------------

``scripts/compare_views.py`` compares the two releases of every view that
the project reads, weighted by the cells that the seven layouts place
(``runs/views_kit_release.txt``). The standard cells' tables are the same
within a few picoseconds, and no constraint table, unit or limit changed.
What moves the timing is the input capacitance of every cell pin: release
0.1.3 gave each pin one value, and 0.1.4 gives it a range whose top end is
9.8% higher and whose bottom end is 10.4% lower at the slow corner (12.1%
and 11.1% at the fast corner). The timer loads late paths with the top of
the range and early paths with its bottom, so every late stage is slower
and every early stage faster.

On the derivative's products path, timed on the same netlist and
extraction with each release, the data arrives 7.500 ns after the launch
clock instead of 7.196 ns (4.2% later over 42 cells), the reconvergence
credit on the shared clock path grows from 0.159 to 0.182 ns, and the slack
falls from +0.663 to +0.333 ns. The same widening makes early paths faster,
which is why hold at the fast corner fell by 0.03 to 0.05 ns.

The other differences are these. The single-port SRAMs' Liberty now states
their output limit as 64 fF, where the platform's copy gave a string that
read as nothing, and their GDS gains the boundary layer of the macro. The
kit's technology LEF sets the TopMetal1 pitch to 3.28 um (the platform's
2.28 um), gives TopMetal2 a spacing table, drops Metal2's wire extension and
replaces the via rules between Metal5, TopMetal1 and TopMetal2 with rules
of other names and enclosures (Metal5 0.1 um and TopMetal1 0.42 um around
TopVia1). The cell LEF changes only its bus bit characters, and the cell GDS
is the same.

Consequences for the closure
----------------------------

Revisions 2 and 3 and the derivative must be laid out again to keep the
setup margin, and every level is rebuilt on the kit's views in any case,
with the kit's technology LEF, so that one set of views serves every
stage. The products rank is the first to watch, then the rounding's select
and the port A address on the revisions. Hold at the fast corner on the
SRAM data inputs keeps its margin in the flow (0.1 ns), and the SRAM
outputs' 64 fF limit is now one that repair sees.

Nothing else was measured on these DEFs: DRC, LVS, drop and the own checks
other than the clock tree check were not run, since the geometry is release
1.5's.
