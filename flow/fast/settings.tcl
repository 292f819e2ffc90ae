# Settings of the fast grade, read after the derivative's
# The specification, section Fast grade, gives the reasons.

# SRAM clock offset
# At 7.143 ns the window runs from 1.16 ns, where the background SRAMs' read
# data meets its capture registers with the kept margin, to 1.75 ns, where
# the port A enables still meet the macros' setup. The tree aims at the
# middle, and the routes trim pins that come out further ahead.
set macro_clock_offset 1.45
set macro_offset_trim 1.55
