# ITT functional mode

source /opt/signoff/sdc.tcl

# Core clock
set core_period 8.525
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Register bus clock
# The chip divides core_clk by two and brings both to their own ports with rising edges aligned, so axi_clk is
# declared on its port with its rising edge on every other core_clk edge, and the two are timed as synchronous.
set axi_period [expr {2 * $core_period}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 0.51 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# Crossings between the two clocks
# Give transfers in both directions the register bus clock's setup uncertainty, since the divided clock carries
# the divider's jitter whichever edge launches.
set_clock_uncertainty -setup 0.51 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.51 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Test inputs
# Hold test_mode low, which selects the reset synchronizers and enables the SRAMs, as in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, which selects the functional data of every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]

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

# Front end
set core_outside [at_mean_arrival core_clk]
set front_inputs [get_ports {fe_button* fe_valid}]
set_input_delay {*}$core_outside -max 3.0 $front_inputs
set_input_delay {*}$core_outside -min 0.0 $front_inputs
set front_outputs [get_ports fe_residual*]
set_output_delay {*}$core_outside -max 3.4 $front_outputs
set_output_delay {*}$core_outside -min 0.0 $front_outputs

# Timing system
set timing_inputs [get_ports {tim_turn tim_trigger}]
set_input_delay {*}$core_outside -max 4.3 $timing_inputs
set_input_delay {*}$core_outside -min 0.0 $timing_inputs

# Register bus
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 7.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_outside -max 7.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Test ports
set test_budget [expr {$core_period / 4}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set test_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# Resets
set raw_resets [get_ports {core_rst_n axi_rst_n}]
# Bound the raw resets, which reach the first two stages of their synchronizers, to half a core cycle, so that
# the minimum reset length of the interface holds at the registers. Through the bus-domain synchronizer's clear,
# core_rst_n also reaches the readies' data inputs, where the same bound fixes the axi_clk edge that takes its
# fall. The timer follows that path only with clear arcs enabled, so an own check times it.
set_max_delay -ignore_clock_latency [expr {$core_period / 2}] -from $raw_resets
# Leave the raw resets without a hold check, since they are asynchronous to both clocks and released through
# the synchronizers.
set_false_path -hold -from $raw_resets
