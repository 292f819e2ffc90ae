Derivative outline
==================

The compact derivative ``itt-c`` puts revision 3's function into a die of
2,486.40 x 1,553.58 um, 16% less than the base's, at 55% starting
utilization (specification, section Derivative outline). Eight layouts
led to it. Each was judged at placement and at global route
before its detailed route was read: placed setup slack at the slow corner
with ideal clocks, the global router's overflow against its adjusted
capacity, the tightest gcell against what detailed routing can fill, and
the congestion map. Every run went on to a routed layout with the flow's
own repair, so its routed figures are listed too. Slack of the routed
layouts is the flow's, after its extraction; CD6 and CD8 were signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Overflow (tracks)
     - Tightest gcell
     - Wire (m)
     - Routed WNS (ns)
     - DRC
   * - CD1
     - no corridor, trajectory macros 1 and 2 at the north row's ends,
       trajectory macro 0 in the second row
     - -1.08
     - 6,431 (1.0% of the die over 100%)
     - 118%
     - 4.44
     - +0.52
     - 0
   * - CD2
     - all three trajectory macros in the north row, tracker in the
       second row, band 359 um, channel 1 128 um
     - -0.34
     - 1,061
     - 87%
     - 3.84
     - +0.84
     - 0
   * - CD3
     - CD2 with a smaller Metal2 reserve over the gaps' regions
     - -0.34
     - 2,935
     - 88%
     - 3.84
     - +0.83
     - 0
   * - CD4
     - CD2 with a Metal4 reserve of 5% in place of 15%
     - -0.34
     - 50
     - 87%
     - 3.85
     - +0.83
     - 0
   * - CD5
     - CD4 with soft blockages 40 um below the first row's gaps
     - +0.06
     - 0
     - 80%
     - 3.76
     - +0.86
     - 0
   * - CD6
     - CD5 with the rows cut in the gaps and the base's 15% Metal4 reserve
     - -0.06
     - 0
     - 76%
     - 3.82
     - +0.57
     - 0
   * - CD7
     - CD6 with the spare flops' clock pins on the ``core_clk`` tree
     - -0.06
     - 0
     - 77%
     - 3.82
     - +0.57
     - 0
   * - CD8
     - CD7 with each scan chain ending on a flop known from reset on
     - -0.03
     - 0
     - 77%
     - 3.81
     - +0.69
     - 0

CD1 kept the base's order of rows without the west corridor, which the
derivative's first row has no width for. The tracker then stood in the
channel below the north row and its entries' nets crossed the second
row through the gap between trajectory macro 0 and background macro 5,
135 um wide, which global route overfilled to 118% of what detailed routing
can fill. The west pins at 2.52 um also reached up beside background macro
1, whose halo the register bus had to route round.

::

   [INFO GRT-9010] 1759 gcell edges exceed the adjusted capacity by 6431 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1641.6, 1065.6) (1670.4, 1094.4) um: 118% of what detailed routing can fill; 1.0% of the die is above 100%.

CD2 moved all three trajectory macros into the north row, which leaves the
middle of the second row, 1,054 um, for the tracker between its macros and
the datapath, and put the west pins at 1.68 um below background macro 1.
The congestion moved to the first row's two gaps, on Metal2 only, where
every bus between the band and the rows above comes down. CD3 tried to
give back Metal2 over the gaps by a region adjustment, but the router's
region adjustment only takes away capacity, and the overflow grew. CD4 let
Metal4 take more of the gaps' vertical demand and left 50 tracks over, at
the gaps' lower ends. CD5 kept the band's cells 40 um below each gap, so
that the buses fan out before they meet cell pins, and had no overflow.

A reading of the plan then showed that the gaps still held rows between
their soft blockages, so each TopMetal1 strap dropped supply vias there,
and that the 5% Metal4 reserve applied to the whole die (design review,
items 55 and 56). CD6 lets the first row's halos meet across each gap, so
the gaps hold no rows, and routes with no overflow at the base's 15%. Its
routed slack is 0.3 ns below CD5's: the worst path is inside one
multiplier (``coefficient_r1`` to ``corrected``, 7.2 ns of logic), which
the repair left at +0.57 ns, not a wire of the new floorplan. CD7 adds the
spare flops to the ``core_clk`` tree (below).

.. list-table::
   :header-rows: 1

   * - CD1
     - CD2
     - CD4
     - CD5, CD6 and CD7
   * - .. image:: images/cd1_congestion.png
          :width: 150
     - .. image:: images/cd2_congestion.png
          :width: 150
     - .. image:: images/cd4_congestion.png
          :width: 150
     - .. image:: images/cd5_congestion.png
          :width: 150

The pictures show the macros and the gcells over the router's adjusted
capacity, red where three or more tracks over (``flow/congestion_picture.py``
from the floorplan's log and the global route's report). The router's report
lists at most 1,000 gcells, so CD1's picture is cut short. CD3's report was
not kept. CD6's and CD7's are CD5's picture with the gaps' rows cut.

Spare flops on the tree
-----------------------

In the base the spare flops' clock pins are tied, since with them on the
tree the SRAM clocks stood up to 1.256 ns early. In the derivative the
tree takes the 78 spare flops within every limit. The clock tree check on
CD6 and on CD7, each extracted by the flow, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - CD6, tied
     - CD7, on the tree
     - Limit
   * - Core skew, slow / fast
     - 119 / 80 ps
     - 118 / 78 ps
     - 150 ps
   * - SRAM clocks early, slow
     - 1.169 to 1.242 ns
     - 1.047 to 1.120 ns
     - 0.75 to 1.25 ns
   * - Bus tree against core, slow / fast
     - +122 / +24 ps
     - +118 / +17 ps
     - 150 ps

The floorplan check now holds the spare flops' clock pins to the tree in
the derivative, and fails CD6's tied pins against that setting.

Scan chain ends
---------------

The four-state check after reset failed CD7's netlist: ``scan_out[4]``
was unknown in the first four cycles after reset.

::

   ERROR: scripts/reset/reset_unknown_tb.sv:127: 4 core cycles with an unknown control output
   CONTROL FAIL

The chains are stitched by location, and chain 4 ended on
``u_datapath.direct_r5``, which has a reset but loads ``init_r4 ||
!loaded_r4``, where ``loaded_r4`` comes from the background SRAM's read
and pipeline flops without reset. The base's chains end elsewhere and
pass. In CD8 each chain of the derivative ends on the nearest flop whose
data input comes only from flops with a working reset, ties and the ports
held in functional mode. 221 flops qualify. Four chains take their end
from a neighbouring chain in trade for their last flop, at most 256 um
away, and the lengths stay 579 and 580. The base's stitch is unchanged,
and its layout is the same byte for byte.

Sign-off of CD6
---------------

CD6's sign-off passed 29 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for ``itt-c`` yet: setup +0.521 ns at the
slow corner, hold +0.077 ns, 101.79 mW, die 3,862,800 um2 (sign-off's
figure), wire 3.04 m.

CD8 is the derivative's layout. Its sign-off with ``--record`` ended in
SIGNOFF PASS, 29 checks passed and 5 not applicable: setup +0.663 ns at
the slow corner, hold +0.081 ns, 102.51 mW on the workload, die 3,862,820
um2, wire 3.04 m (``runs/signoff_c.txt``). Its power is 0.72 mW above
CD6's, with the spare flops on the tree and the new chain ends; which of
the two takes how much was not measured. The own checks on its layout,
extracted by the flow, passed: floorplan with the derivative's targets (32
rows), the shift through all eight chains, no unknown control output after
reset, no TopMetal2, equivalence of the final netlist with the patched RTL,
and the clock trees: core skew 110 ps slow and 101 ps fast, SRAM clocks
1.073 to 1.155 ns early, bus tree +140 ps slow and +33 ps fast against the
core's.
