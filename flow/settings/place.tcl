# Placement settings

# Below the 70% that the update lanes and the turn logic may reach, so that
# the late changes find room beside them.
set place_density 0.60
set density_limit 0.70
set density_bin 50
set density_watch {*u_lane.* *u_update/* u_turn.*}

# Free sites beside each cell of the update lanes and the turn logic
set late_change_padding 3
