Long-record derivative (T1 to T6)
=================================

The long-record derivative (level ``itt-t``) holds 8,192 trajectory
entries in three 2048x64 SRAMs in a die of 3,316.80 x 2,071.44 um at 46%.
Each run took the flow from the floorplan to the routed layout in about
three minutes on eight threads. Slack is the flow's at the slow corner:
placed with ideal clocks (before the SRAM clock offset exists, so the
background read shows about 1 ns short), after the tree before and after
repair, at global route after repair, and routed with the flow's
extraction. Clock figures come from the own clock tree check on an
extraction of the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Tree
     - Global route
     - Busiest gcell
     - Routed setup and hold
     - Skew slow and fast
     - SRAM clocks ahead, 512x32 and 2048x64
   * - T1
     - north row packed (gaps 40 um), band 437.95 um, channels 127.99 and
       180.91 um, west pins at 2.52 um
     - -0.12
     - +0.15, +0.96
     - +0.68
     - 88%
     - +0.80, +0.10
     - 136, 99 ps
     - 0.94 to 1.05, 0.98 ns
   * - T2
     - the plan: macros 1 and 2 at the row's ends, band 381.25 um,
       channels 169.57 and 196.03 um, west pins at 1.68 um
     - -0.12
     - +0.27, +1.07
     - +0.81
     - 78%
     - +0.83, +0.10
     - 131, 111 ps
     - 1.22 to 1.31, 1.28 to 1.30 ns (out)
   * - T3
     - T2's north row with T1's heights and pins
     - -0.15
     - +0.39, +1.02
     - +0.76
     - 82%
     - +0.82, +0.10
     - 148, 88 ps
     - 1.12 to 1.22, 1.15 to 1.21 ns
   * - T4
     - T1 routed again with the late trim
     -
     -
     -
     -
     - +0.80, +0.10
     - 132, 108 ps
     - 0.96 to 1.05, 0.98 ns
   * - T5
     - T1's settings with a larger trim cell, on the RTL with the held
       tracker write
     - -0.00
     - +0.30, +1.02
     - +0.73
     - 79%
     - +0.92, +0.10
     - 108, 86 ps
     - 0.53 to 1.10 (out), 1.04 ns
   * - T6
     - T5 with the base's two trim cells
     - -0.00
     - +0.30, +1.02
     - +0.73
     - 79%
     - +0.92, +0.10
     - 108, 86 ps
     - 0.90 to 1.14, 1.04 ns

No run had a global route cell over capacity, so the router wrote no
congestion report, and every run routed with no violation, so no ECO stage
was needed.

Arrangement
-----------

The plan put trajectory macros 1 and 2 at the ends of the north row, over
background macros 6 and 5 (T2). Its timing came out within 0.03 ns of the
packed row's, and its busiest cell was lower (78% against 88%), but after
the route stage's evening of the clock tree its register tree came 0.4 ns
later, with three delay buffers on the bus tree, and the SRAM clock pins
stood 1.22 to 1.31 ns ahead, outside the window of 0.75 to 1.25 ns. At a
band of 380 um the 142 west pins fit only at 1.68 um. T3 kept T2's row with
T1's heights and came to 148 ps of skew and +131 ps of insertion match, so
the band alone does not explain it. The tree's routed figures vary between
runs by more than the arrangement does, and the packed row kept the
margin, so it stands (commit 792dc2a).

Trim cell and late trim
-----------------------

A larger trim cell (``dlygate4sd3_1``) in the macro clock trim brought T2's
SRAM clocks back inside the window. On the new netlist (T5) two port B
clock pins first passed the threshold in the last pass and got that cell
at once, 0.53 ns ahead, so T6 returned to the base's two cells. The late
trim that the fast grade takes (run FA8) took 4 ps off T1's slow skew and
added 9 ps at the fast corner, for larger clock buffers, and is not taken.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - T6 placed (ns)
     - T6 routed (ns)
   * - R1 to R2, products (``coefficient_r1`` to ``corrected``)
     - +0.61
     - +0.92
   * - R5 to R6, state (``shift`` to ``state_r6``)
     - +0.45
     - +0.96
   * - Background read capture (``u_ram`` to ``stored_r2``)
     - -0.00
     - +1.20
   * - R4 to R5 (``part_r4`` to ``difference_r5``)
     - +0.57
     - +1.43
   * - Turn marker to the port A enables of seven macros
     -
     - +1.83
   * - ``slot_r4`` to the tracker's entries
     -
     - +1.94
   * - R5 to R6, residual
     -
     - +2.30
   * - Trajectory read, two cycles (``A_DOUT`` to ``read_data``)
     - +4.18
     - +5.40, hold +7.9 at the slow corner

Sign-off's slack and electrical checks on T6 read setup +0.877 ns (at least
+0.43 ns kept) and hold +0.076 ns, and its clock check 109 ps of skew, 42 ps
of port skew and 66.6 ps of clock slew. The own clock tree check on
sign-off's netlist and parasitics read 109 and 81 ps of skew, +52 and +49
ps of insertion match, the 512x32 clocks 0.904 to 1.156 ns ahead and the
2048x64 clocks 1.041 to 1.047 ns ahead at the slow corner. The floorplan
check passed on the routed layout with 43 spare clusters, 688 spare gates
and flops (1.75% of 39,311 cells) and a farthest reach of 310 um. The eight
scan chains hold 559 to 560 flops and end on flops known from reset. The
flow's power estimate, without the SRAM access correction, reads 115.3 mW
against the derivative's 116.0 mW by the same method.
