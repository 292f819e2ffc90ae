First placement
===============

Run P1 placed the first full netlist (``GAIN_WIDTH`` 12, 27,627 cells) on
the planned floorplan: core 2649 x 1656 um, die 1.600:1, 45.9%
utilization at the floorplan, the ten SRAMs at their planned places and
orientations, and the 338 south pins in order over 897 um.

At the slow corner with ideal clocks, functional setup was met with +0.24 ns
(TNS 0), on the read path of background macro 3 into its read register.
Earlier tries on earlier netlists and at other placement densities read
-0.25 to -1.3 ns, on two paths that kept coming back: the shift setting k
fanning out into all nine lanes, and the register read multiplexer (about
14 levels). The flow places at a target density of 0.60 and measures the
density near the update lanes (worst 50 um bin 63.4%, against 70% for the
late changes).

Hold with ideal clocks read -0.62 ns at the SRAM inputs, whose hold time is
1.04 ns at the slow corner. This is the case that the plan's early SRAM
clock tap is meant to cover, so no repair was done before the tree.

The picture of the placed design showed the slices above the span and the
band above the corner macros full, with the east end of the band above
macros 3 and 4 nearly empty.
