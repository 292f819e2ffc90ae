Runs F1 and F2: the late changes on run F
=========================================

Both revisions were built again on the base of run F, with two changes to
their scripts.

Rounding selects
----------------

On run E1, revision 1 took the slow setup slack from +0.632 to +0.089 ns.
Its worst path ran from ``shift[0]`` through nine buffers and inverters of
the shift's own buffer tree to a ``buf_1`` copy with six loads (0.39 ns
slew), into the rounding ``mux4`` (0.73 ns), its ``mux2`` and the carry
``mux2`` of bit 0::

   2.85  u_datapath.shift[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   4.18  rebuffer13017/X (sg13g2_buf_1), 6 loads, slew 0.39
   4.91  eco1_cell_97/X (sg13g2_mux4_1)
   5.37  eco1_cell_101/X (sg13g2_mux2_1)
   5.70  eco1_cell_108/X (sg13g2_mux2_1)
   9.86  u_datapath.u_slice1.g_quantity[2].u_lane.state_r6[22]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Flow's slack (ns)
     - Kept
   * - F1-a
     - a buffer at each lane for each select, fed from the copy with the
       fewest stages and distance, a stage counted as 400 um
     - -1.60
     - no
   * - F1-b
     - as F1-a, a stage counted as 30 um
     - +0.29
     - no
   * - F1-c
     - a ``buf_8`` for each shift bit and slice at the register's first
       copy, feeding the lane buffers
     - +0.32
     - no
   * - F1-d
     - as F1-c, and the carry of bit 0 in an and-or gate or a nand and an
       ``and2`` in place of the carry ``mux2``
     - +0.55
     - no
   * - F1-e
     - as F1-d, with ``step[0]`` through one gate ahead of an ``and3`` where
       the carry is inverted
     - +0.56
     - yes

F1-a tapped the register's own output for most lanes, which loaded it with
1.6 mm of wire (1.62 ns slew), so the stage count now weighs little. After
F1-c the selects were no longer late, and the worst path became the base's
own path from ``shift[2]`` through the shifter into the carry of bit 0,
with the carry ``mux2`` (0.24 ns) added. F1-d and F1-e leave one gate on
that path (``and3_2``, 0.16 ns), and that gate is what now separates the
revision from its base::

   2.63  u_datapath.shift[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   4.74  u_slice0.g_quantity[1].u_lane.u_update/_198_/Y (sg13g2_nand2b_2), existing carry of bit 0
   4.91  eco1_cell_98/X (sg13g2_and3_2)
   5.07  u_slice0.g_quantity[1].u_lane.u_update/_219_/Y (sg13g2_o21ai_1)

The change now adds 130 cells (81 before): 36 buffers for the selects, 9
registers with 18 cells of their input cones, and 67 cells of rounding
logic.

Clock leaves of new flops
-------------------------

On runs E1 and E2 the new flops took their neighbour's clock leaf, and
revision 2's three flops joined leaves at the late end of the tree, which
raised the core skew from 151 to 168 ps. The netlist scripts now time the
start on its routes at the slow corner with maximum RC, and take for each
new flop a leaf of the same clock gate or root with room under the fanout
limit whose registers lie inside the start's spread with 10 ps to spare at
either end, nearest the neighbour.

Result
------

Whole sign-off runs of F1 and F2 (with ``--record``) passed every check.
The own clock tree check reads them on sign-off's netlists and
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - F1
     - E2
     - F2
   * - Cells added, moved, removed
     - 81, 0, 0
     - 130, 0, 0
     - 27, 0, 0
     - 27, 0, 0
   * - Setup slack, slow (ns)
     - +0.089
     - +0.490
     - +0.089
     - +0.490
   * - Setup slack of the base it was built on (ns)
     - +0.632
     - +0.677
     - +0.632
     - +0.677
   * - Hold slack, worst (ns)
     - +0.084
     - +0.080
     - +0.084
     - +0.080
   * - Core skew, slow (ps)
     - 153
     - 130
     - 168
     - 130
   * - Core skew of the base (ps)
     - 151
     - 128
     - 151
     - 128
   * - SRAM clocks early, slow (ns)
     - not measured
     - 0.975 to 1.084
     - not measured
     - 0.975 to 1.084
   * - Scan chains
     - 591 (eight)
     - 591 (eight)
     - 592 (three), 591
     - 592 (three), 591

The new flops of revision 1 are clocked 2.221 to 2.254 ns, inside the
base's 2.178 to 2.306 ns. The first layout of F1 put them beside their
loads, up to 200 um from their leaves, and one such wire made a leaf 75 ps
late (131 ps of skew). They now start at their neighbour's place. Both
revisions still read 2 ps more skew than the base, because the whole tree
arrives 3 to 6 ps later in them, the earliest registers 3 ps and the latest
6 ps. Only the ten leaf nets with new flops changed among the 1,627 clock
nets, but the revision's new wires beside and across the trunk add to the
trunk nets' capacitance. In sign-off's slow extraction the ground
capacitance of ``clknet_6_44__f_core_clk`` rose from 91.4 to 93.3 fF and
its couplings stayed at 1.6 fF, and the stages of the latest registers'
branch each came 0.4 to 1.2 ps later. The aim of no more skew than the base
is missed by these 2 ps. The frozen clock tree leaves no trim to a late
change.

A third try, made after the release run, gave every changed net of a
revision longer than 200 um double spacing (revision 1's select wires
among them, and seven nets of revision 2's own change). The skew read 129 ps in both revisions, with
setup at +0.491 ns and hold at +0.080 ns, so side coupling is a small part
of the cause. Over all 1,623 clock nets, revision 1 adds 97 fF to sign-off's
slow extraction, 1 to 5 fF on many branch nets across the die (for example
``clknet_0__00700_``, +3.7 fF, and ``clknet_leaf_17_core_clk``, +4.5 fF),
where the long new wires cross the tree on the neighbouring layers. The try
was not kept, so that the revisions stay those of the release. The aim
stays open with 129 ps as the best figure; keeping the long new wires two
layers away from the clock wires that they cross is the next step.
