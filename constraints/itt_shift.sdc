# ITT scan shift mode

source /opt/signoff/sdc.tcl

# Tester clock on both clock ports
# Both ports carry the same 40 ns tester clock, so a chain may pass from one tree to the other.
set shift_period 40.0
create_clock -name scan_core_clk -period $shift_period [get_ports core_clk]
create_clock -name scan_axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {scan_core_clk scan_axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_core_clk scan_axi_clk}]

# Test inputs
# Hold test_mode high, which passes the reset ports straight to the registers and disables the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, which selects the scan data of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Fanout limit of the cell library
set_max_fanout 8 [current_design]

# Every port in a quarter of the shift period
set port_budget [expr {$shift_period / 4}]
set core_outside [at_mean_arrival scan_core_clk]
set axi_outside [at_mean_arrival scan_axi_clk]

# Front end and timing system
set core_inputs [get_ports {fe_button* fe_valid tim_turn tim_trigger}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports fe_residual*]
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register bus
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max $port_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_outside -max $port_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max $port_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set test_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max $port_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# Resets
# With test_mode high the tester drives each reset port on the clock of its own domain, and the port reaches
# every register of that domain without a synchronizer.
set_input_delay {*}$core_outside -max $port_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside -max $port_budget [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_rst_n]
