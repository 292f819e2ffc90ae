# Routing settings

# Global route capacity
# Metal2 and Metal3 are left with the most room, since the macro pins and
# the south span crowd them and detailed routing slows most there.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Antenna repair
# The router's count of a net's cumulative area came 24% under sign-off's on
# a net into an SRAM address pin (172.9 against 226.95 of 200), so repairs
# aim 30% under the limit.
set antenna_margin 30

# Fill cells, without decap, which breaks the kit's Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Capacitance of each corner's extraction against the kit's rules
# These are sign-off's maximum and minimum RC.
set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}
