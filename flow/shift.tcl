# Hold repair in scan shift

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage 8_cts
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold on the chains at both corners
# Chains may pass between the two trees, whose arrivals differ by the match
# of their insertion delays.
puts "Before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 9_shift
