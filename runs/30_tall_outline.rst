Tall derivative layouts (V1 to V24)
===================================

The tall derivative (level ``itt-v``) has revision 4's function with its
own ``ID`` in a die of 1,697.28 x 2,714.04 um, 1.6 times as tall as wide,
at 46%. Every run took the flow from the floorplan to global route in about
two minutes on eight threads, and a routed run to its GDS in about five.
Slack is the flow's at the slow corner after the tree's repair and at
global route; power, setup and hold of a routed run come from sign-off's
slack, power, clocks and electrical checks on it (``--only``), at the
typical corner on the whole workload run. The base's revision 4 (run K4)
reads 102.39 mW on the same checks.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree, global route (ns)
     - Overflow
     - Power (mW), setup, hold (ns)
   * - V1
     - the first plan: two macro columns flush with the core's edges, the
       base's core margins, trajectory macro 0 in the middle of the fourth
       row
     - +0.67, +0.69
     - none (98% at the east edge)
     - 106.34, +0.586, +0.072
   * - V2
     - core margins swapped (the die was 1.565 times as tall as wide, now
       1.599), trajectory macro 0 east, read registers at the SRAM pins
     - +1.07, +0.93
     - 0.3%, at the 19 um die margins beside the columns
     -
   * - V3
     - write registers at the SRAM pins too, timing inputs in band 1
     - stopped at detailed placement: a bin near the lanes over 70% after
       three rounds
     -
     -
   * - V4
     - the tracker's 664 entry registers held in band 2, six spreading
       rounds
     - stopped at global route
     - 1,685 nets across the third row against 842 tracks
     -
   * - V5
     - the tracker's 944 registers held in band 2, the third row 100 um
       higher, the register bus in band 2, Metal2 kept 50% in hand
     - +0.81, +0.51
     - 1.0%, at the die margins
     -
   * - V6
     - V5 with the span's input and output registers at their pins
     - +0.90, +0.06
     - 0.9%
     -
   * - V7
     - no held tracker; the columns 20 um inside the core's edges (39 um
       margins), the register bus west of trajectory macro 0
     - +0.95, +0.77
     - 0.7% at global route; routed with no violation
     - 107.03, +0.878, +0.094
   * - V8
     - V7 with power recovery after the tree's setup repair
     - +0.74, +0.74
     - 0.7%
     - 106.76, +0.715, +0.088, and 9 pins over the slew limit

In V1 global placement drew all nine lanes into band 2, lanes 0 to 3 far
from macros 0 to 2 in band 1, and with them the background store's read
registers. V7 held each SRAM data register at its pin, but the lanes'
logic stayed in band 2, so lanes 0, 1 and 3 spanned both bands, their
gated clock branches with them: the clock tree read 10.46 mW against the
base's 8.60 mW. The split of V7's power by class against run K4 gave
SRAMs 58.63 (58.67), scan flops 23.38 (23.08), clock tree cells 10.46
(8.60), logic 7.14 (7.05), buffers and inverters 6.72 (4.13) and hold
cells 0.29 (0.45) mW.

Lane regions
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree, global route (ns)
     - Overflow
     - Power (mW), setup, hold (ns)
   * - V9
     - regions for the lanes, the slices and the control, made at the
       floorplan and kept through legalization
     - -1.96 after repair; skew 707 ps
     -
     -
   * - V10
     - the regions made after the scan flops were swapped in (the swap had
       taken every flop out of its group)
     - -0.89 after repair, stopped at global route
     -
     -
   * - V11
     - V7 with one region for each lane alone, dropped after global
       placement
     - +1.01, +0.97
     - none
     - 104.94, +0.907, +0.083
   * - V12
     - V11 with a region for the control and the turn logic in band 2
     - +0.89, +0.72
     - 0.1%
     - 108.97, +0.142, +0.081
   * - V13
     - V11 with the register bus pins in band 1
     - +0.92, +0.88
     - 0.1%
     - 106.07, +0.737, +0.093
   * - V14
     - V11 with each slice's multiplier registers in a box at the span
     - stopped at global route
     -
     -
   * - V15
     - V11 without the write registers at the pins
     - +0.88, +0.89
     - none
     - 104.24, +0.631, +0.088
   * - V16
     - V11 without the read and write registers at the pins
     - +0.91, +0.94
     - none
     - 104.13, +0.838, +0.085

Without the data registers held at their pins, V16's clock tree read 8.41
mW, less than the base's, and its buffers and inverters 6.56 mW. Its lanes
stand in their boxes, but global placement put the multipliers and input
registers of slices 0 and 2 in band 2, about 1.3 mm from their pins, while
slice 1 stands at the span. By unit V16 reads 11.06 (slice 2), 10.59 (slice
0) and 9.91 mW (slice 1) against the base's 9.66, 9.66 and 9.76 mW.

Slices at the span
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Power (mW), setup, hold (ns)
   * - V17
     - V16 with the gain registers in a box beside the slices, overlapping
       the boxes of lanes 2 and 3
     - 5.2%
     - 113.53, -0.044, +0.082
   * - V18
     - V16 with all multiplier registers in one box at the span,
       overlapping the same lane boxes
     - 17%, stopped at global route: 1,829 nets across the first row
       against 943 tracks
     -
   * - V19
     - V16 with the register bus pins in band 2
     - 0.4%
     - 105.82, +0.607, +0.092
   * - V20
     - V16 with the span's input and output registers at their pins
     - none
     - 107.44, +0.832, +0.096
   * - V21
     - V16 with power recovery and a design repair after it
     - 0.1%
     - 104.27, +0.862, +0.085
   * - V22
     - V16 with the register bus pins in band 1
     - 0.1%
     - 106.11, +0.676, +0.092
   * - V23
     - V16 with the gain registers in a box below the lane boxes
     - 1.8%; stopped
     -
   * - V24
     - V16 with all multiplier registers in one box below the lane boxes
     - stopped at global route
     -

Every bus between the two bands comes up the 248 um channel between the
columns. Where slices 0 and 2 stand with their lanes in band 2, only their
inputs and residuals cross it. Held at the span, the multipliers leave the
sums and the taps in band 2, and the channel overflows (V18, V23, V24). So
the power goal stays open at V16's 104.13 mW, 0.13 mW over, and V16's
settings are the level's. The settings as committed give V16's layout: the
routed DEF equals V16's but for the order of one halo in the export.

Clock tree of V16
-----------------

The clocks enter on the west edge at y = 1,210 um. The own clock tree check
on the whole sign-off run's netlist and extraction (``make
check-clock-tree-v``) reads, for the registers and the SRAM clock pins
nearest to and farthest from the clock pin (background macro 3, about 460
um away, and trajectory macro 2, about 2.6 mm away):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, mean and skew
     - Background macro 3 (A, B)
     - Trajectory macro 2
     - All SRAM clocks ahead of the mean
     - Window
   * - slow
     - 2.316 ns, 115 ps
     - 1.303, 1.306 ns
     - 1.340 ns
     - 0.947 to 1.059 ns
     - 0.75 to 1.25 ns
   * - fast
     - 0.961 ns, 103 ps
     - 0.546, 0.547 ns
     - 0.565 ns
     - 0.390 to 0.453 ns
     - early

The earliest SRAM pin is background macro 2's (1.257 ns slow), the latest
macro 1's port B (1.369 ns), so the spread over the tall core is 112 ps at
the slow corner and 63 ps at the fast one.

Rank by rank
------------

The worst path of each rank (``make rank-paths``) on V16's sign-off
netlist and extraction, beside run K's (the base, release 1.7's run) and
run K4's (revision 4 on the base's outline), at the slow corner; slack in
ns.

.. list-table::
   :header-rows: 1

   * - Rank
     - K
     - K4
     - V16
   * - R1 to R2, products
     - +0.873
     - +0.875
     - +0.838
   * - R2 to R3, pair sums
     - +3.044
     - +3.052
     - +1.552
   * - R3 to R4, sum and differences
     - +2.318
     - +2.318
     - +1.740
   * - R4 to R5, difference
     - +1.219
     - +1.031
     - +1.135
   * - R5 to R6, state
     - +1.048
     - +0.701
     - +1.098
   * - R5 to R6, residual
     - +1.615
     - +1.528
     - +1.487
   * - R6 to R7
     - +5.970
     - +5.962
     - +4.766
   * - background read capture
     - +1.010
     - +0.998
     - +1.035
   * - trajectory read capture
     - +1.067
     - +1.069
     - +1.171
   * - port A inputs
     - +1.195
     - +1.109
     - +2.004
   * - port B inputs
     - +2.388
     - +2.387
     - +3.163
   * - trajectory macro inputs
     - +3.979
     - +3.977
     - +4.873
   * - register read data
     - +1.412
     - +1.324
     - +1.221
   * - fe_button in
     - +3.718
     - +3.719
     - +2.339
   * - fe_valid in
     - +3.889
     - +3.890
     - +4.132
   * - tim_turn in
     - +2.369
     - +2.377
     - +2.229
   * - tim_trigger in
     - +2.676
     - +2.677
     - +2.533
   * - fe_residual out
     - +3.320
     - +3.320
     - +2.460
   * - s_axi in
     - +5.765
     - +5.762
     - +6.159
   * - s_axi out
     - +7.634
     - +7.633
     - +7.667
   * - whole design
     - +0.873
     - +0.701
     - +0.838

The whole design's worst path moves from a lane's state (R5 to R6 from
the shift setting, K4) to a product inside a multiplier of slice 0. The
pair sums and the output registers lose most, where slices 0 and 2 stand
with their lanes in band 2, and the front end's input and output ports
lose 1.38 and 0.86 ns, since those slices' input and output
registers stand about 1.3 mm from their pins. The worst hold path of any
rank reads +0.241 ns at the slow corner and +0.085 ns at the fast one,
against K4's +0.306 and +0.080 ns.
