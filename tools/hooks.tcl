# Place and route hooks

# Repair timing and limits on the extracted routes
proc repair_on_routes {rules drc_report} {
  repair_routed_timing -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
    -route_args [list -output_drc $drc_report]
}

# Even out the routed clock trees on the extracted routes
# Rounds are judged by skew, and a round that loses timing is undone.
proc even_routed_trees {rules max_skew drc_report} {
  repair_clock_tree -max_skew $max_skew -judge_by skew -rounds 4 -more_rounds \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}

# Price the clock pins of registers in placement
# With a price on power, global placement lines the registers up for their
# clock, so that the tree's leaves and their wires come shorter.
proc price_clock_power {weight} {
  set_opt_config -area_per_power $weight
}
