# Detailed route

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage 10_grt
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Route
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1

# Repair antennas that routing left
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
  check_antennas
}

# Repair timing on the extracted routes
# Hold keeps its margin here, since routing takes most of what the repair on
# estimated wires left.
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -output_drc $build/reports/11_route_drc.rpt]
check_antennas

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

save_stage 11_route
