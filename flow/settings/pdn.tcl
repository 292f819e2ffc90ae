# Power grid settings

set rail_width 0.44
set strap_width 2.2
set strap_pitch 100
# Keeps the straps off the row ends at the macro halos, where a rail stub
# leaves no room for the via stack to TopMetal1.
set strap_offset 35
set macro_strap_width 2.0
set macro_strap_pitch 20
set macro_strap_offset 5

# Pitch of the chip's TopMetal2 straps over the block, per net
set power_pitch 100
