# Constraints with a query that matches nothing and ports left unconstrained

create_clock -name core_clk -period 8.525 [get_ports core_clk]
create_clock -name axi_clk -period 17.05 [get_ports axi_clk]
set_input_delay -clock core_clk 3.0 [get_ports fe_buttons*]
set_output_delay -clock core_clk 3.4 [get_ports fe_residual*]
