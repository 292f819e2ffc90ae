# Placed timing of one mode

source [file dirname [info script]]/setup.tcl
open_stage $::env(STAGE)
set mode $::env(MODE)
read_mode $mode
estimate_parasitics -placement

# Report slack, limits and the worst paths
set report $build/reports/$::env(STAGE)_$mode.txt
puts "Timing of $::env(STAGE) in $mode at the slow corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "Wrote $report"
