# Clock trees and repair

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage 7_detail
read_mode func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock pins off the register tree
set macro_net [odb::dbNet_create $block core_clk_macro]
$macro_net setSigType CLOCK
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      $iterm disconnect
      $iterm connect $macro_net
      lappend macro_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "Moved [llength $macro_pins] macro clock pins to their own branch"

# Build the register trees
clock_tree_synthesis -sink_clustering_size $cts_leaf_size -max_skew $cts_max_skew \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_tree_built 1

# Tap the macro branch at the clock pin
proc place_at_port {inst port} {
  set box [[$::block findBTerm $port] getBBox]
  $inst setLocation [expr {[$box xMax] + 40 * $::dbu}] [$box yMin]
  $inst setPlacementStatus PLACED
}
set core_port_net [[$block findBTerm core_clk] getNet]
set macro_root [odb::dbInst_create $block [$db findMaster $macro_root_buffer] clock_macro_root]
[$macro_root findITerm A] connect $core_port_net
[$macro_root findITerm X] connect $macro_net
place_at_port $macro_root core_clk
detailed_placement
clock_tree_synthesis -clk_nets core_clk_macro -sink_clustering_size 8
estimate_parasitics -placement

proc macro_arrival {{corner slow}} {
  set times [lmap pin $::macro_pins { arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay the root of a register tree by one buffer
# The buffer goes between the clock port and the tree, beside the port.
set delay_count 0
proc delay_tree {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "clock_macro_root"} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  incr ::delay_count
  set inst [insert_buffer -buffer_cell $::clock_buffer -load_pins $loads \
    -buffer_name clock_delay_${port}_$::delay_count -net_name ${port}_delay_$::delay_count]
  place_at_port [$::block findInst [get_full_name $inst]] $port
}

# Set the macro offset
# The macro branch cannot reach the far macros much sooner than it does, so
# the register tree waits for it at its root.
while {[mean_clock_arrival core_clk slow] - [macro_arrival] < $macro_clock_offset} {
  delay_tree core_clk
  detailed_placement
  estimate_parasitics -placement
}

# Match the register bus tree to the core tree
while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow] > $latency_match} {
  delay_tree axi_clk
  detailed_placement
  estimate_parasitics -placement
}

# Report the trees
proc spread {clock corner} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    if {[lindex [split [get_full_name $pin] /] end] ni $::macro_clock_pins} {
      lappend times $time
    }
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach corner $corners {
  lassign [spread core_clk $corner] core_min core_max core_mean
  lassign [spread axi_clk $corner] axi_min axi_max axi_mean
  set macro_times [lmap pin $macro_pins { arrival $pin $corner }]
  puts [format "Clocks at %s: core %.3f to %.3f (mean %.3f, skew %.0f ps), axi %.3f to %.3f (mean %.3f, skew %.0f ps), match %.0f ps, macros %.3f to %.3f, offset %.3f" \
    $corner $core_min $core_max $core_mean [expr {1000 * ($core_max - $core_min)}] \
    $axi_min $axi_max $axi_mean [expr {1000 * ($axi_max - $axi_min)}] [expr {1000 * ($axi_mean - $core_mean)}] \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
    [expr {$core_mean - [macro_arrival $corner]}]]
}

# Check the fanout of every clock net
set worst_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
puts "Largest clock fanout $worst_fanout"
if {$worst_fanout > 8} {
  error "A clock net drives more than 8 pins"
}

# Check the room on the leaves near the late changes
set leaf_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    foreach pattern $density_watch {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in [dict values $scan_twins] && [string match $pattern [$inst getName]]} {
        set leaf_loads [expr {max($leaf_loads, [llength [$net getITerms]] - 1)}]
      }
    }
  }
}
puts "Largest leaf near the update lanes and the turn logic drives $leaf_loads pins"
if {$leaf_loads > $cts_leaf_size} {
  error "A leaf near the update lanes or the turn logic has no room for three more sinks"
}

# Read the constraints again
# Port budgets now count from the mean clock arrival of the built tree.
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "After the tree"
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  puts "$corner: setup [format %.3f [sta::worst_slack_cmd max]]"
}

# Repair limits, setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 8_cts
