# Final layout and routed timing

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage 11_route
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Check the routed layout
global_connect
check_placement
check_antennas
save_stage 12_final
write_verilog $build/12_final.v

# Time the extracted layout at each corner
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build/12_final.spef
puts "Routed timing"
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  puts "At the $corner corner"
  report_checks -path_delay max -scene $corner -format end
  report_checks -path_delay min -scene $corner -format end
}
set report $build/reports/12_final_func.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
