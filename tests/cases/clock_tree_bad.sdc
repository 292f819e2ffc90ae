# Clocks of the bad clock tree layout

create_clock -name core_clk -period 8.525 [get_ports core_clk]
create_clock -name axi_clk -period 17.05 [get_ports axi_clk]
