# ITT long-record derivative, functional mode additions

# Trajectory read
set trajectory_clocks [get_pins {u_tracker.u_store.g_ram*.u_ram.u_macro/A_CLK}]
set trajectory_outputs [get_pins {u_tracker.u_store.g_ram*.u_ram.u_macro/A_DOUT*}]
set read_data_inputs [get_pins {u_tracker.u_store.read_data*/D}]
# Check the setup of the trajectory macros' read data at the second core edge. The read data register takes the
# word straight from the macros two edges after they sample the read, because their clock to output exceeds the
# period, and the store accesses no trajectory macro at the edge in between, which an assertion in every run of
# the level's testbench and a property proof check.
set_multicycle_path 2 -setup -from $trajectory_clocks -through $trajectory_outputs -to $read_data_inputs
# Keep the hold check of the same paths at the launch edge, as for a single-cycle path.
set_multicycle_path 1 -hold -from $trajectory_clocks -through $trajectory_outputs -to $read_data_inputs
