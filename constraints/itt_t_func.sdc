# ITT long-record derivative, functional mode additions

# Trajectory read
set trajectory_clocks [get_pins {u_tracker.u_store.g_ram*.u_ram.u_macro/A_CLK}]
set trajectory_outputs [get_pins {u_tracker.u_store.g_ram*.u_ram.u_macro/A_DOUT*}]
set read_data_inputs [get_pins {u_tracker.u_store.read_data*/D}]
# Give the trajectory macros' read data two core cycles, with hold at the launch edge. The read data register takes
# the word straight from the macros at the second edge after the one at which they sample the read, because their
# clock to output exceeds the period. They sample no read at the edge in between and change their outputs only on a
# read, which an assertion in every run of the level's testbench checks.
set_multicycle_path 2 -setup -from $trajectory_clocks -through $trajectory_outputs -to $read_data_inputs
set_multicycle_path 1 -hold -from $trajectory_clocks -through $trajectory_outputs -to $read_data_inputs
