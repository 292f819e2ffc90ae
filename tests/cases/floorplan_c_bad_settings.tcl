# Compact derivative without its utilization

# Core
set core_rows 401
set core_sites 5054

# Targets of the floorplan check for this outline
set outline_die_max_area 3870000
set macro_channel_min 100
