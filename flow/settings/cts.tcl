# Clock tree settings

# Register trees
# Leaves drive five sinks at most, so that every leaf can take three more
# flops of a late change under the fanout limit of 8.
set cts_leaf_size 5
set cts_max_skew 0.10
set clock_buffer sg13g2_buf_4

# Skew aim when the routed register trees are evened out
set routed_max_skew 0.06
# When set, the buffers that every register of a tree passes through are
# held while the routed trees are evened, so that the evening cannot move a
# whole tree against the macro branch and the other tree
set hold_tree_trunks 1

# Leaf trim on the routes
# A leaf whose registers all come this far ahead of the mean at the slow
# corner gets a buffer of its own size in front.
set leaf_trim_early 0.055

# Late trim on the routes
# When set, each clock buffer whose registers all come this far after the
# mean at the slow corner is tried one size up, and the early and late trims
# repeat for a few passes while the spread falls.
set late_leaf_trim 0
set leaf_trim_late 0.05
set leaf_trim_passes 3

# Layers of the long clock nets, for wire estimates before routing
set clock_wire_layers {Metal4 Metal5}

# Macro branch
# The macro clock pins lead the registers by about this much at the slow
# corner, which covers the macros' input hold and adds to the read path.
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_offset 1.0
set macro_root_buffer sg13g2_buf_8

# Macro clock pins further ahead than this on the routes get a delay cell
set macro_offset_trim 1.12
set macro_trim_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1}

# Match of the register bus tree to the core tree at the slow corner
set latency_match 0.05

# Repair after the tree
# Setup is repaired to 0.6 ns at the slow corner, so that the base keeps the
# 0.43 ns of later changes after the routes take about 0.1 ns and the
# rounding change about 0.3 ns on the update adders.
set setup_margin 0.6
set hold_margin 0.10

# Share of the slew and capacitance limits kept in hand for routed wires,
# which sign-off extracts at the maximum RC, in percent
set slew_margin 25
set cap_margin 20
