# Global route

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage 9_shift
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Route globally on Metal1 to Metal5
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Remove an earlier run's report, since the router writes none without congestion
file delete -force $build/reports/10_grt_congestion.rpt
global_route -congestion_report_file $build/reports/10_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

puts "After global route"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair antennas
repair_antennas -ratio_margin $antenna_margin
check_antennas

# Repair limits and timing on the global routes
# Hold is repaired again once half of its margin is gone, since little of
# it survives to the extracted layout.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_pin_swap
}
if {[sta::worst_slack_cmd min] < $hold_margin / 2} {
  repair_timing -hold -hold_margin $hold_margin
}

# Repair the limits on the nets of the test inputs
# The timer carries no slew through a net that a case analysis holds, so the
# repairs skip the nets of test_mode and scan_en, which sign-off still checks
# (such as the SRAM enables that test_mode holds low).
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_ports
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_grt_congestion_repair.rpt
estimate_parasitics -global_routing
puts "After repair"
report_worst_slack -max
report_tns
report_worst_slack -min

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 10_grt
