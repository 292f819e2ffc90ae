# Detailed route and functional repair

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

# Even out the routed register trees, then repair again
# Routed wires and vias move whole branches of the tree by up to 90 ps
# against the estimates that it was balanced on. The macro clock pins are
# taken off meanwhile, since the repair would count their intended offset as
# skew, and their branch is held.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[string match *core_clk_macro* [$net getName]]} {
    lappend held $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held [$iterm getInst]
      }
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
repair_clock_tree -max_skew $routed_max_skew -judge_by skew -rounds 4 -more_rounds \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $build/reports/11_route_drc.rpt]
foreach object $held {
  $object setDoNotTouch 0
}
foreach {iterm net} $macro_pins {
  $iterm connect $net
}
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -output_drc $build/reports/11_route_drc.rpt]
check_antennas
save_stage 11_route_func
