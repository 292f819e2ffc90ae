# Detailed route and functional repair

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $::env(PNR_HOOKS)
source [file dirname [info script]]/rules.tcl
open_stage 10_grt
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Route
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1

# Repair antennas that routing left
# The repair aims under the limit by its margin, so it runs whether or not
# the check finds a net over the limit itself.
repair_antennas -ratio_margin $antenna_margin
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
check_antennas

# Repair timing on the extracted routes
# Hold keeps its margin here, since routing takes most of what the repair on
# estimated wires left.
repair_on_routes $rcx_rules $build/reports/11_route_drc.rpt
check_antennas

# Even out the routed register trees, then repair again
# Routed wires and vias move whole branches of the tree by up to 90 ps
# against the estimates that it was balanced on. The trees are evened on the
# slow corner's maximum RC, where sign-off reads the most skew. The macro
# clock pins are taken off meanwhile, since the repair would count their
# intended offset as skew, and their branch is held.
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

# Hold the common trunk of each register tree
# The evening judges the skew within each tree alone, so it may resize the
# buffers that every register of a tree passes through. That moves the whole
# tree at no change of skew, while the held macro branch and the other tree
# stay. Halving the core tree's top buffers made it 0.36 ns later in run T2
# and 0.21 ns in run T3, whose layouts differ little.
set trunk_buffers 0
if {$hold_tree_trunks} {
  foreach port {core_clk axi_clk} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $held} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      set inst [lindex $loads 0]
      lappend held $inst
      incr trunk_buffers
      set net [[$inst findITerm X] getNet]
    }
  }
  puts "Held $trunk_buffers trunk buffers of the register trees"
}
foreach object $held {
  $object setDoNotTouch 1
}
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
even_routed_trees [corner_rules slow] $routed_max_skew $build/reports/11_route_drc.rpt

# Delay the earliest leaves of the register tree
# The evening stops about 146 ps apart at the slow corner's maximum RC, where
# sign-off reads a few more. Most of the early registers hang on leaves
# whose parent net arrives early. Each such leaf gets a buffer of its own
# size in front, which adds one stage and keeps the parent's load. Resizing
# the leaves instead moved their siblings further than the leaves.
proc leaf_arrivals {} {
  set leaves [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
    if {[lindex [split [get_full_name $pin] /] end] in $::macro_clock_pins} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
  }
  return $leaves
}
proc register_mean {} {
  set times [concat {*}[dict values [leaf_arrivals]]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc register_spread {} {
  extract_parasitics -ext_model_file [corner_rules slow] -for_timing
  set times [concat {*}[dict values [leaf_arrivals]]]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# Place each new buffer beside its leaf and route the changed nets
# The other cells are locked meanwhile, so that only the new ones move.
proc place_and_route_new {insts} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/11_route_drc.rpt -verbose 1
}

set spread [register_spread]
set mean [register_mean]
puts [format "Evened register tree: mean %.3f ns at the slow corner, %.0f ps apart" $mean [expr {1000 * $spread}]]
global_route -start_incremental
set inserted {}
dict for {leaf leaf_times} [leaf_arrivals] {
  set master [get_property [get_cells $leaf] ref_name]
  if {[tcl::mathfunc::max {*}$leaf_times] > $mean - $leaf_trim_early || ![string match sg13g2_buf_* $master]} {
    continue
  }
  set name clock_leaf_trim_[llength $inserted]
  set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $master -load_pins [list $leaf/A] \
    -buffer_name $name -net_name ${name}_net]]]
  $inst setLocation {*}[[$block findInst $leaf] getLocation]
  $inst setPlacementStatus PLACED
  lappend inserted $inst
}
place_and_route_new $inserted
set trimmed_spread [register_spread]
puts [format "Leaf trim: %d buffers, registers %.0f ps apart, %.0f before" [llength $inserted] \
  [expr {1000 * $trimmed_spread}] [expr {1000 * $spread}]]

# Undo a trim that did not help
if {$trimmed_spread >= $spread && [llength $inserted] > 0} {
  global_route -start_incremental
  remove_buffers [get_cells [lmap inst $inserted { $inst getName }]]
  global_route -end_incremental
  detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
  puts "Leaf trim undone"
}
detailed_placement

# Speed up the late branches of the register tree
# The evening shrinks some trunk and leaf buffers, and the registers under
# them then stay late, since the leaf trim above only delays early ones.
# Each buffer whose registers all come the late threshold or more after the
# mean is tried one size up, or at its size at global route, latest first.
# A size is kept where it brings its branch earlier without moving the
# latest or the earliest register out, since a larger buffer also loads its
# driver, a clock gate of size 1 under many branches. The early and the
# late trims repeat while the spread falls, and a pass that does not lower
# it is undone.
if {$late_leaf_trim} {
  # Read the clock buffer sizes of the tree before the evening
  set tree_masters [dict create]
  set stage_def [open $build/10_grt.def]
  while {[gets $stage_def line] >= 0} {
    if {[regexp {^\s+- (clkbuf_\S+) (sg13g2_buf_\d+) } $line -> name master]} {
      dict set tree_masters $name $master
    }
  }
  close $stage_def
  set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

  # Find the cell that drives a clock cell's input
  proc clock_parent {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [$driver getInst]
        }
      }
    }
    return ""
  }

  # Collect the earliest register time and the leaves of every clock cell
  proc branch_times {leaves} {
    set earliest [dict create]
    set branch_leaves [dict create]
    dict for {leaf leaf_times} $leaves {
      set time [tcl::mathfunc::min {*}$leaf_times]
      set inst [$::block findInst $leaf]
      while {$inst ne ""} {
        set name [$inst getName]
        if {![dict exists $earliest $name] || [dict get $earliest $name] > $time} {
          dict set earliest $name $time
        }
        dict lappend branch_leaves $name $leaf
        set inst [clock_parent $inst]
      }
    }
    list $earliest $branch_leaves
  }

  # Give the latest and earliest register time, over all or some leaves
  proc leaf_bounds {leaves {names {}}} {
    set times {}
    dict for {leaf leaf_times} $leaves {
      if {![llength $names] || $leaf in $names} {
        lappend times {*}$leaf_times
      }
    }
    list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]
  }

  set late_spread [register_spread]
  for {set pass 1} {$pass <= $leaf_trim_passes} {incr pass} {
    set leaves [leaf_arrivals]
    set mean [register_mean]
    lassign [branch_times $leaves] earliest branch_leaves
    set late [dict filter $earliest script {name time} {
      expr {$time >= $mean + $leaf_trim_late && [string match sg13g2_buf_* [get_property [get_cells $name] ref_name]]}
    }]
    set late [lsort -real -decreasing -stride 2 -index 1 $late]

    # Try the late buffers one size up, latest first
    global_route -start_incremental
    lassign [leaf_bounds $leaves] latest first
    set resized [dict create]
    foreach {name time} $late {
      set master [get_property [get_cells $name] ref_name]
      set size [expr {min([lsearch $buffer_sizes $master] + 1, [llength $buffer_sizes] - 1)}]
      if {[dict exists $tree_masters $name]} {
        set size [expr {max($size, [lsearch $buffer_sizes [dict get $tree_masters $name]])}]
      }
      set target [lindex $buffer_sizes $size]
      if {$target eq $master} {
        continue
      }
      set own [dict get $branch_leaves $name]
      set own_latest [lindex [leaf_bounds $leaves $own] 0]
      replace_cell [get_cells $name] $target
      set trial [leaf_arrivals]
      lassign [leaf_bounds $trial] trial_latest trial_first
      set trial_own [lindex [leaf_bounds $trial $own] 0]
      if {$trial_latest > $latest || $trial_first < $first || $trial_own > $own_latest - 0.002} {
        replace_cell [get_cells $name] $master
        continue
      }
      dict set resized $name $master
      set leaves $trial
      set latest $trial_latest
      set first $trial_first
      puts [format "Late trim pass %d: %s %.0f ps late, %s to %s, its branch %.0f ps earlier" $pass $name \
        [expr {1000 * ($time - $mean)}] $master $target [expr {1000 * ($own_latest - $trial_own)}]]
    }

    # Delay the leaves that are early again
    set mean [register_mean]
    set inserted {}
    dict for {leaf leaf_times} $leaves {
      set master [get_property [get_cells $leaf] ref_name]
      if {[tcl::mathfunc::max {*}$leaf_times] > $mean - $leaf_trim_early || ![string match sg13g2_buf_* $master]} {
        continue
      }
      set name clock_leaf_trim_${pass}_[llength $inserted]
      set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $master -load_pins [list $leaf/A] \
        -buffer_name $name -net_name ${name}_net]]]
      $inst setLocation {*}[[$block findInst $leaf] getLocation]
      $inst setPlacementStatus PLACED
      lappend inserted $inst
    }
    if {[dict size $resized] == 0 && [llength $inserted] == 0} {
      global_route -end_incremental
      puts "Late trim pass $pass: nothing left to change"
      break
    }
    place_and_route_new [concat [lmap name [dict keys $resized] { $block findInst $name }] $inserted]
    set pass_spread [register_spread]
    puts [format "Late trim pass %d: %d buffers sized up, %d leaves delayed, registers %.0f ps apart, %.0f before" \
      $pass [dict size $resized] [llength $inserted] [expr {1000 * $pass_spread}] [expr {1000 * $late_spread}]]

    # Undo a pass that did not help, and stop
    if {$pass_spread >= $late_spread} {
      global_route -start_incremental
      dict for {name master} $resized {
        replace_cell [get_cells $name] $master
      }
      if {[llength $inserted] > 0} {
        remove_buffers [get_cells [lmap inst $inserted { $inst getName }]]
      }
      place_and_route_new [lmap name [dict keys $resized] { $block findInst $name }]
      puts "Late trim pass $pass undone"
      break
    }
    set late_spread $pass_spread
  }
  detailed_placement
}

foreach object $held {
  $object setDoNotTouch 0
}
foreach {iterm net} $macro_pins {
  $iterm connect $net
}

# Trim the macro clock pins that lead the most
# Routed, the macro branch reaches some SRAMs up to 0.27 ns further ahead of
# the registers than the tree aimed at. Such a pin gets the smaller delay
# cell in front of it, and the larger one if that is not enough.
set dbu [$block getDbUnitsPerMicron]
set trimmed [dict create]
foreach cell $macro_trim_cells {
  extract_parasitics -ext_model_file [corner_rules slow] -for_timing
  set mean [register_mean]
  foreach {iterm net} $macro_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set offset [expr {$mean - [arrival $pin]}]
    if {$offset <= $macro_offset_trim} {
      continue
    }
    if {[dict exists $trimmed $pin]} {
      replace_cell [get_cells [dict get $trimmed $pin]] $cell
      puts [format "Macro clock %s %.3f ns ahead: trim cell now %s" $pin $offset $cell]
      continue
    }
    set name clock_trim_[dict size $trimmed]
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $inst]]
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x [expr {$y - 10 * $dbu}]
    $inst setPlacementStatus PLACED
    dict set trimmed $pin [$inst getName]
    puts [format "Macro clock %s %.3f ns ahead: trimmed with %s" $pin $offset $cell]
  }
  detailed_placement
}
extract_parasitics -ext_model_file [corner_rules slow] -for_timing
set mean [register_mean]
set offsets [lmap {iterm net} $macro_pins {
  expr {$mean - [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}
}]
puts [format "Macro clocks %.3f to %.3f ns ahead of the registers at the slow corner" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Match the register bus tree to the core tree again
# Evening can make the core tree later as a whole, by up to 0.2 ns, so the
# bus tree gets a buffer beside its port for as long as it comes early by
# more than the match allows.
set bus_delays 0
while {$bus_delays < 4} {
  set gap [expr {[register_mean] - [mean_clock_arrival axi_clk slow]}]
  if {$gap <= $latency_match} {
    break
  }
  global_route -start_incremental
  set port_net [[$block findBTerm axi_clk] getNet]
  set loads [lmap iterm [$port_net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  set name clock_bus_delay_[incr bus_delays]
  set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
    -buffer_name $name -net_name ${name}_net]]]
  set box [[$block findBTerm axi_clk] getBBox]
  $inst setLocation [expr {[$box xMax] + 40 * $dbu}] [$box yMin]
  $inst setPlacementStatus PLACED
  place_and_route_new [list $inst]
  extract_parasitics -ext_model_file [corner_rules slow] -for_timing
  puts [format "Bus tree %.0f ps early: delayed by %s" [expr {1000 * $gap}] $name]
}
puts [format "Bus tree %.0f ps from the core tree's mean at the slow corner" \
  [expr {1000 * ([mean_clock_arrival axi_clk slow] - [register_mean])}]]
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
repair_on_routes $rcx_rules $build/reports/11_route_drc.rpt
check_antennas
save_stage 11_route_func
