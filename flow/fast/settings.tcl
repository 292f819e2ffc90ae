# Settings of the fast grade, read after the derivative's
# The specification, section Fast grade, gives the reasons.

# SRAM clock offset
# At 7.143 ns the window runs from 1.16 ns, where the background SRAMs' read
# data meets its capture registers with the kept margin, to 1.75 ns, where
# the port A enables still meet the macros' setup. The tree aims at the
# middle, and the routes trim pins that come out further ahead.
set macro_clock_offset 1.45
set macro_offset_trim 1.55

# Spare reach
# A detour through a spare and back may take 10% of the period, 0.714 ns,
# of which the spare gate takes up to 0.16 ns, so the reach shrinks from 360
# to 340 um. The tiles lie over the rows alone, since the strip of the
# trajectory macros holds no rows, and the read registers at their pins
# would otherwise give it a row of tiles.
set spare_reach 340
set spare_tiles_on_rows 1

# Read registers
# After the macros' clock-to-output of up to 6.86 ns the read data has
# little time left, so each register that captures it goes to its pin.
set read_registers_at_pins 1

# Clock leaves
# At 140 MHz the leaf buffers draw a fifth more, and six sinks a leaf save
# 0.84 mW of the clock tree against five (run FA7), so that the power goal
# keeps about 1.6 mW. Each leaf still takes two more flops of a late change
# under the fanout limit of 8.
set cts_leaf_size 6

# Late trim on the routes
# The evening shrinks buffers over some branches (clkbuf_3_0_0 from size 4
# to 2, leaves from 16 to 8), and their registers stayed late, since the
# leaf trim only delays early leaves (run FA7, 146 ps of core skew at the
# slow corner). Sizing up the buffers over late branches brings it to 128 ps
# for 0.19 mW (run FA8).
set late_leaf_trim 1
