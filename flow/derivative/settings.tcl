# Settings of the compact derivative, read after the base's
# The specification, section Derivative outline, gives the reasons.

# Core
# The base's cells with scan flops and spares (518,597 um2) and the ten
# SRAMs (1,504,858 um2) fill 55% of a core of 1.6:1, long edge south. That
# gives 401 rows of 5,054 sites, 2425.92 x 1515.78 um, with the base's
# margins a die of 2486.40 x 1553.58 um (3,862,821 um2).
set floorplan_utilization 0.55
set core_rows 401
set core_sites 5054

# Macro rows
# The three trajectory macros fill the north row, and the second row keeps
# background macros 6 and 5 at its ends, with the tracker between them.
# There is no west corridor, the band is 360 um and the second row's
# channel 130 um.
set north_row_layout full
set corridor_width 0
set first_row_y 580
set second_row_channel 130

# Keep the band's cells 40 um clear of the first row's gaps, so that the
# buses coming down them fan out before they meet cell pins, and cut the
# rows in the gaps
set mouth_depth 40
set cut_gap_rows 1

# West pins
# The groups fit in the band below background macro 1 at four Metal3
# tracks a pin.
set west_pin_pitch 1.68
set west_pins_from_y 250

# Spare flops
# Their clock pins join the core_clk tree, which the derivative's tree takes
# within the skew limit and the SRAM offset.
set spare_flop_clock core_clk

# Clock leaves
# On the kit's current views the tree builder made a deeper tree with five
# sinks a leaf (1,758 buffers, 9.94 mW, 104.93 mW in all). Six sinks a leaf
# took it to 1,316 buffers and 8.39 mW, and each leaf still takes two more
# flops of a late change under the fanout limit of 8.
set cts_leaf_size 6

# Scan chain ends
# The chains are stitched by location, and one of the derivative's ended on
# a datapath flop whose input stays unknown for four cycles after reset.
set scan_end_known 1

# Least channel facing macro pins, for the floorplan check
set macro_channel_min 100

