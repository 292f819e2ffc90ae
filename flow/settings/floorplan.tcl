# Floorplan settings

# Core
# Cells with every flop counted at the area of its scan twin, plus macros,
# filled 46% of a core of 1.6:1, long edge south, at the RTL freeze. That
# gave 439 rows of 5,531 sites, which stay as the outline.
set floorplan_utilization 0.46
set floorplan_aspect 1.6
set core_rows 439
set core_sites 5531
set core_margin_y 18.90
set core_margin_x 30.24
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macro rows
set macro_halo 40
set corridor_width 200
set first_row_y 600
set second_row_channel 200
set north_row_gap 100
# Two trajectory macros in the north row at its west end, the third in the
# second row
set north_row_layout west
# Depth of the soft blockages below a gap, beyond the row itself
set mouth_depth 0
# Halos of the first row that meet across its gaps
set cut_gap_rows 0
set background_macro_pattern {*u_bg.u_ram%d.*}
set trajectory_macro_pattern {*u_tracker.*g_ram*\[%d*}

# Pins
set south_span 900
set south_pin_layer Metal2
set west_pin_layer Metal3
set west_pin_pitch 2.52
set west_group_gap 10.08
set west_pins_from_y 230
