Fast grade
==========

The fast grade ``itt-f`` runs the derivative's function at 140.0 MHz
(7.143 ns) in the derivative's outline (specification, section Fast
grade). Seven layouts led to it. Each went from synthesis to a routed
layout in about three minutes, and each was judged after the tree and at
global route before its routed figures were read. Slack is the flow's at
the slow corner with propagated clocks, scan flops, clock gates, 5% OCV and
the 0.26 ns uncertainty; the routed figure is the flow's after its own
extraction. FA2, FA6 and FA7 were also timed by the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree, before and after repair (ns)
     - Global route, after repair (ns)
     - Tightest gcell
     - Routed (ns)
     - Sign-off
   * - FA1
     - the derivative's RTL and settings, synthesized at 7.143 ns
     - -1.52 / -0.01
     - +0.06
     - 80%
     - -0.02
     - not run
   * - FA2
     - synthesis aimed at 95% of the period, each lane's own copy of k,
       SRAM clocks built to 1.45 ns ahead
     - -0.85 / +0.61
     - +0.45
     - 77%
     - +0.41
     - setup +0.344, 123.87 mW
   * - FA3
     - FA2 with a spare reach of 340 um
     - -0.79 / +0.47
     - +0.44
     - 83%
     - +0.25
     - not run
   * - FA4
     - FA3 with the 409 read registers at their SRAM pins
     - -1.04 / +0.77
     - +0.61
     - 80%
     - +0.72
     - not run
   * - FA5
     - FA4 with the spare tiles over the rows
     - -1.18 / +0.77
     - +0.57
     - 79%
     - +0.63
     - not run
   * - FA6
     - FA5 with a split group's cluster at its larger part
     - -1.13 / +0.76
     - +0.62
     - 78%
     - +0.62
     - setup +0.582, 123.19 mW
   * - FA7
     - FA6 with six sinks a clock leaf
     - -1.13 / +0.85
     - +0.57
     - 77%
     - +0.70
     - see below

No run had a gcell over the detailed router's capacity, so the router
wrote no congestion map. Every run routed with no violation left.

FA1 shows what the derivative's structure gives at the new clock once
synthesis and repair work to it. Its worst routed paths were the
trajectory read capture (-0.02 ns), the background read capture (+0.07
ns), the state update of R5 to R6 (+0.29 ns) and the products (+0.36
ns). The state update spent 1.2 ns in the buffer tree of the single copy of
k, and the reads lost their margin because the routes trimmed the SRAM
clocks to 1.02 to 1.11 ns ahead.

FA2 aimed synthesis at 95% of the period, gave each lane its own copy of k
and built the SRAM clocks to 1.45 ns ahead (1.54 to 1.67 ns after the
routes). The products came out at +0.41 ns, the reads at +0.41 and +0.46
ns, and the state update at +0.69 ns. Sign-off read +0.344 ns, 13 ps under
the 0.357 ns kept, and 123.87 mW, so FA2 was not taken.

FA3 took the spare reach down to 340 um. Its trajectory read capture fell
to +0.25 ns: one register of the read stood far from its pin, and the
size-1 buffer that repair put on the wire took 0.52 ns and left a 0.60 ns
edge, which raised the register's setup to 0.49 ns.

::

   u_tracker.u_store.g_ram[0].u_ram.u_macro/A_DOUT[28]   6.79   8.18 ^
   rebuffer4490/X (sg13g2_buf_1)            0.10 pF  0.60  0.52   8.70 ^
   u_tracker.u_store.row_q[28]$_DFF_P_/D                   0.02   8.72 ^
   library setup time                                   -0.49
   slack                                                        0.25

FA4 held the 409 registers that capture a port A data pin alone at their
pins through global placement. Every read capture then kept more than +0.8
ns, and no path was left under +0.6 ns. But the registers at the trajectory
pins stood in the strip of the north macros, which holds no rows, and gave
four tiles of the spare grid a cluster of their own: 48 clusters, 2.04% of
the cells, over the 2% limit.

FA5 laid the spare tiles over the rows (8 x 4 of 303.2 x 320.4 um): 44
clusters, 1.87%. On the routed layout the cluster of lane 0_2 stood 125 um
from the lane's middle, which lay over background macro 1, since the lane's
cells are in the band below it and in the channel above it. FA6 puts a
group's cluster at the middle of its larger part where its middle is over
no row, and the floorplan check judges it there.

FA6 read 123.19 mW, of which the clock tree drew 11.03 mW, 0.84 mW more
than the derivative's 8.54 mW scaled to 140 MHz. FA7 lets each clock leaf
drive six sinks instead of five: 1,666 clock tree cells in place of 1,973,
10.14 mW, and 122.35 mW in all (``scripts/power/power_split.py`` on
sign-off's instance tables, which leaves out the 0.48 mW of the
trajectory access count).

The worst paths of FA7, one for each rank, from a timing of its routed
layout with its extraction:

::

   R1 to R2, products               +0.70   coefficient_r1 to corrected
   R2 to R3, pair sums              +1.50
   R3 to R4, sum and differences    +1.18
   R4 to R5, difference             +0.94   part_r4 of macro 0 to difference_r5
   R5 to R6, state                  +0.74   a lane's shift copy to state_r6
   R5 to R6, residual               +1.12
   R6 to R7                         +3.67
   background read capture          +0.86
   trajectory read capture          +0.97
   port A inputs                    +1.11   turn marker to a port A enable
   port B inputs                    +2.20
   trajectory macro inputs          +2.38
   fe_button, fe_valid in           +2.35, +2.45
   tim_turn, tim_trigger in         +1.35, +1.09
   fe_residual out                  +1.90
   s_axi in, out                    +4.70, +4.90

Sign-off of FA7
---------------

The whole sign-off of FA7 with ``--record`` ended in SIGNOFF PASS, 29
checks passed and 5 not applicable (``runs/signoff_f.txt``), and wrote the
fast grade's row in ``runs/signoff.csv``. Every own check of the
derivative passed on it as well, on sign-off's netlist and parasitics: the
floorplan, scan and spare targets against the derivative's outline and the
fast grade's reach, the shift through all eight chains, unknown control
outputs after reset, TopMetal2, the clock trees at both corners, the final
netlist's proof against the RTL and the hand-off read-back.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative (CD8)
     - Fast grade (FA7)
   * - Core clock
     - 8.525 ns (117.3 MHz)
     - 7.143 ns (140.0 MHz)
   * - Setup slack, slow corner
     - +0.663 ns
     - +0.662 ns (at least +0.357 kept)
   * - Hold slack, worst corner and mode
     - +0.081 ns
     - +0.067 ns
   * - Power on the workload, typical corner
     - 102.51 mW
     - 122.35 mW (at most 124.0)
   * - Static IR drop, VDD and VSS
     - 0.137%, 0.138%
     - 0.150%, 0.145%
   * - Core skew, slow and fast
     - 109 and 82 ps
     - 146 and 74 ps (at most 150)
   * - SRAM clocks ahead, slow
     - 1.107 to 1.195 ns
     - 1.537 to 1.629 ns (window 1.16 to 1.75)
   * - AXI and core insertion match, slow and fast
     - +74 and +64 ps
     - -0 and +44 ps
   * - Cells after synthesis
     - 28,486
     - 29,232
   * - Placed cells, fill aside
     - 39,376
     - 40,191
   * - Cell area, utilization at the floorplan
     - 55.1%
     - 634,060 um2, 55.3%
   * - Spare clusters, share, reach
     - 40, 1.63%, 339 um
     - 44, 1.75%, 338 um
   * - Routed signal wire
     - 3.04 m
     - 3.06 m
   * - Global route overflow
     - none
     - none, tightest gcell 77%

Power on the workload by class and by unit, from sign-off's instance
tables (without the trajectory access count, 0.40 mW in the derivative and
0.48 mW in the fast grade):

::

   class                    derivative (CD8)   fast grade (FA7)
   SRAMs                         58.67              69.97
   scan flops                    23.19              27.57
   clock tree cells               8.54              10.14
   logic                          6.70               8.13
   buffers and inverters          4.37               5.22
   spare gates and flops          0.40               0.53
   hold delay cells               0.24               0.31

   unit                     derivative (CD8)   fast grade (FA7)
   u_datapath.u_bg               67.01              79.84
   u_datapath.u_slice0           10.02              11.96
   u_datapath.u_slice1            9.50              11.51
   u_datapath.u_slice2            9.65              11.45
   u_tracker                      3.07               3.63
   u_datapath                     1.29               1.51
   u_regs                         0.63               0.73
   u_axi                          0.35               0.50

Scaled by 8.525 / 7.143, the derivative's classes would give 70.02, 27.68,
10.19, 8.00, 5.22, 0.48 and 0.29 mW. The fast grade matches them within
0.1 mW in every class but the logic (+0.13 mW, the products built for
speed) and the spares (+0.05 mW, four more clusters); six sinks a leaf
keep its clock tree at the scaled figure.

Cells by class (``scripts/cell_classes.py``):

::

   class                    derivative (CD8)   fast grade (FA7)
   logic                         19,989             20,794
   scan flops                     4,635              4,668
   buffers and inverters          9,596              9,627
   clock tree cells               1,842              1,666
   tie cells                      2,230              2,230
   hold delay cells                 200                237
   spare gates and flops            640                704

Routed signal wire by layer (``scripts/wire_by_layer.py``):

::

   layer      derivative (CD8)    fast grade (FA7)
   Metal1        104.0 mm  3.4%      92.0 mm  3.0%
   Metal2        718.8 mm 23.6%     710.2 mm 23.2%
   Metal3       1020.7 mm 33.6%    1042.8 mm 34.1%
   Metal4        545.1 mm 17.9%     541.4 mm 17.7%
   Metal5        651.5 mm 21.4%     674.7 mm 22.0%
   total        3040.1 mm          3061.0 mm

The core skew of 146 ps at the slow corner is 4 ps inside the limit,
against the derivative's 109 ps. The cause was not traced; the fast grade's
tree differs from the derivative's in its six-sink leaves and its deeper
trunk, and its skew stands as a weakness in the README.

Sign-off's ``rtl`` check proved 17,034 of 17,226 compare points and left
the 192 outputs of the twelve products to 20,000 random cycles, since its
proof engine does not decide products built for speed. The project's own
proof of the final netlist against the RTL (``check-equivalence-final``)
decided the whole netlist, products included.

Not checked here: the fast grade's hand-off views at the chip level, and
power at any corner other than the typical one.
