# Shift repair and fill

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $::env(PNR_HOOKS)
open_stage 11_route_func
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]

# Repair hold in scan shift on the extracted routes
# The chains and the reset ports are timed only in this mode, and the routed
# wires and the tree take part of the margin that the repair on estimated
# wires left.
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts "Before repair"
report_worst_slack -min
repair_on_routes $rcx_rules $build/reports/11_route_shift_drc.rpt
check_antennas

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Report shift timing
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts "After repair"
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -path_delay min -scene $corner -format end
}
report_design_area
save_stage 11_route
