# Settings of the long-record derivative, read after the base's
# The specification, section Long-record derivative, gives the reasons.

# Trajectory macros
set trajectory_macro_master RM_IHPSG13_1P_2048x64_c2_bm_bist

# Core
# Cells with scan flops and spares (518,597 um2), the seven background
# macros (1,054,551 um2) and the three 2048x64 macros (1,474,901 um2) fill
# 46% of a core of 1.6:1, long edge south. That gives 538 rows of 6,784
# sites, 3256.32 x 2033.64 um, with the base's margins a die of 3316.80 x
# 2071.44 um (6,870,553 um2). A 539th row would pass the die limit.
set floorplan_utilization 0.46
set core_rows 538
set core_sites 6784

# Macro rows
# As in the compact derivative, the trajectory macros take the north row and
# the tracker the middle of the second row, with no west corridor. The tall
# 2048x64 macros stand side by side over the tracker, 40 um apart, and the
# strip beside them keeps no rows. The band takes 438 um, so that the west
# pins keep the base's pitch below background macro 1, and the channels
# keep the derivative's widths, 128 and 181 um.
set corridor_width 0
set north_row_layout packed
set north_row_gap 40
set cut_north_strip 1
set first_row_y 658
set second_row_channel 130

# Keep the band's cells 40 um clear of the first row's gaps, so that the
# buses coming down them fan out before they meet cell pins
set mouth_depth 40

# Spare cells
# The tiles lie over the rows alone, since the north strip holds none. The
# spare flops' clock pins stay tied low, as in the base, since the tree must
# reach a larger core and the power goal leaves little room.
set spare_tiles_on_rows 1

# Clock leaves
# Six sinks a leaf take about 0.8 mW off the clock tree against five, and
# each leaf still takes two more flops of a late change under the fanout
# limit of 8.
set cts_leaf_size 6

# Scan chain ends
# The chains are stitched by location, and a chain must not end on a flop
# whose input stays unknown for cycles after reset.
set scan_end_known 1

# Least channel facing macro pins, for the floorplan check
set macro_channel_min 100
