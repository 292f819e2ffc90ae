# Floorplan
set floorplan_utilization 0.52
set floorplan_aspect 1.4
set macro_halo 20
set south_span 1000

# Scan
set scan_chain_count 6

# Placement
set signal_layers Metal1-TopMetal2

# Spare cells
set spare_reach 500
