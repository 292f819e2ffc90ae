# Placement settings

# Below the 70% that the update lanes and the turn logic may reach, so that
# the late changes find room beside them.
set place_density 0.58
set density_limit 0.70
set density_bin 50
set density_watch {*u_lane.* *u_update/* u_turn.*}
set density_rounds 3

# Free sites beside each cell of the update lanes and the turn logic
set late_change_padding 3

# Price of the registers' clock pins against area in global placement
# (percent of area that 1% of power is worth). From 1 on the placer lines
# registers up for their clock, which shortens the clock tree. Of the runs
# with 1 and 2, 2 read the least power.
set clock_power_weight 2

# Registers that capture an SRAM's read data alone are left where global
# placement puts them; a level with little time after the read places them
# at the pins
set read_registers_at_pins 0
