# Detailed route and functional repair

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $::env(PNR_HOOKS)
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
repair_on_routes $platform/rcx_patterns.rules $build/reports/11_route_drc.rpt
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
even_routed_trees $platform/rcx_patterns.rules $routed_max_skew $build/reports/11_route_drc.rpt
foreach object $held {
  $object setDoNotTouch 0
}
foreach {iterm net} $macro_pins {
  $iterm connect $net
}
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
repair_on_routes $platform/rcx_patterns.rules $build/reports/11_route_drc.rpt
check_antennas
save_stage 11_route_func
