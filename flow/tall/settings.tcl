# Settings of the tall derivative, read after the base's
# The specification, section Tall outline, gives the reasons.

# Core
# The base's cells with scan flops and spares (518,597 um2), the four late
# changes (about 2,000 um2) and the ten SRAMs (1,504,858 um2) fill 46% of a
# core 1.6 times as tall as it is wide. That gives 702 rows of 3,456 sites,
# 1658.88 x 2653.56 um. The wider margin goes on the short edges, now south
# and north, so that die and core keep their shape: 30.24 um (eight rows)
# south and north and 19.20 um (40 sites) west and east give a die of
# 1697.28 x 2714.04 um (4,606,485 um2).
set floorplan_utilization 0.46
set floorplan_aspect 0.625
set core_rows 702
set core_sites 3456
set core_margin_x 19.20
set core_margin_y 30.24

# Macros
# Background macros in two columns 20 um inside the west and east edges of
# the core, with one channel of 247 um between them, so that the die
# margins beside the columns keep 39 um of routing. Macro 0 stands in the
# south-west corner, pins north, beside the slices; macros 1 and 2 face it
# from the first row across band 1. Macros 3 and 4 stand back to back with
# the first row, pins north, and macros 6 and 5 face them from the third row
# across band 2, each split lane's two parts across a band or along a row.
# The trajectory macros lie north of them: macro 0 back to back with macro
# 5, pins north, and macros 1 and 2 in the north row, pins south, across the
# tracker's band, with their halos meeting. West of trajectory macro 0 the
# buses of the bands reach the tracker and the register bus past the third
# row.
# Entries: store, index, x and y in the core, orientation, halos west, east
set macro_plan {
  {background 0 20 0 MX}
  {background 1 20 600 R0}
  {background 2 953.39 600 R0}
  {background 3 20 900 MX}
  {background 4 953.39 900 MX}
  {background 6 20 1540 R0}
  {background 5 953.39 1540 R0}
  {trajectory 0 east 1840 MX}
  {trajectory 1 0 top R0 40 50}
  {trajectory 2 east top R0 50 40}
}

# Channels kept free of logic: between the two columns from the first row
# to the second, and 40 um into the bands at both ends
# Entries: west macro, east macro, south macro, north macro
set channel_mouths {
  {background 1} {background 2} {background 1} {background 3}
}
set mouth_depth 40
set corridor_width 0

# Pins
# The span's center lies over the slices, east of background macro 0:
# 1192.2 um from the core's west edge, so that the span runs from 762 to
# 1662 um on the die's south edge.
set south_span_center 1192.2
# Groups on the west edge, each at a height of its own: clocks and resets
# in band 2, near the middle of the clock tree's loads; the timing inputs
# and scan in band 1, beside the slot counter, which drives every word's
# control and the read address; the register bus west of trajectory macro
# 0, beside the register block
set west_pin_pitch 1.68
set west_groups_from_y {1180 300 1760 320}

# Update lanes
# Each lane is held in a box in front of its macro's pins during global
# placement, so that the control, the tracker and the register block, which
# every lane shares, do not draw lanes 0 to 3 out of band 1 into band 2.
# Entries: region, box in the core, cells
set placement_regions {
  {lane0 40 260 360 400 {u_datapath.u_slice0.g_quantity[0].u_lane*}}
  {lane1 360 300 700 557 {u_datapath.u_slice0.g_quantity[1].u_lane*}}
  {lane2 700 440 1100 557 {u_datapath.u_slice0.g_quantity[2].u_lane*}}
  {lane3 1100 450 1620 557 {u_datapath.u_slice1.g_quantity[0].u_lane*}}
  {lane4 40 1160 420 1300 {u_datapath.u_slice1.g_quantity[1].u_lane*}}
  {lane5 560 1160 1100 1240 {u_datapath.u_slice1.g_quantity[2].u_lane*}}
  {lane6 1200 1250 1620 1420 {u_datapath.u_slice2.g_quantity[0].u_lane*}}
  {lane7 1050 1420 1620 1498 {u_datapath.u_slice2.g_quantity[1].u_lane*}}
  {lane8 40 1400 600 1498 {u_datapath.u_slice2.g_quantity[2].u_lane*}}
}

# Clock leaves
# As in the other derivatives, six sinks a leaf take clock power off the
# tree against five, and each leaf still takes two more flops of a late
# change under the fanout limit of 8.
set cts_leaf_size 6

# Scan chain ends
# The chains are stitched by location, and a chain must not end on a flop
# whose input stays unknown for cycles after reset.
set scan_end_known 1

# Least channel facing macro pins, for the floorplan check
set macro_channel_min 100

# Density near the update lanes
# The lanes stand in their boxes, in fewer and fuller bins than in the base,
# so detailed placement gets more rounds to spread them.
set density_rounds 8

# Global route capacity
# Every bus between the bands and to the tracker runs north and south
# through the channel and the narrow die margins beside the columns, so
# Metal2 keeps less room in hand than in the base, where the band runs east
# and west.
set layer_adjustments {
  Metal2 0.50
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
