# Netlist edit procedures

# Name lookups
# The database escapes brackets inside a name, and Verilog escapes the name.
proc db_name {verilog_name} {
  set name [string trimleft [string trim $verilog_name] "\\"]
  return [string map {[ \\[ ] \\]} $name]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc is_output {master pin} {
  set mterm [$master findMTerm $pin]
  return [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# New cells and nets
set ::serial 0
set ::added_cells 0
proc new_inst {master_name} {
  global db block prefix serial added_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  incr added_cells
  return [odb::dbInst_create $block $master ${prefix}_cell_[incr serial]]
}

proc new_net {} {
  global block prefix serial
  return [odb::dbNet_create $block ${prefix}_net_[incr serial]]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Registers of the synthesis
proc is_register {name} {
  set pins [lindex [dict get $::synth_cells $name] 1]
  return [expr {[dict exists $pins CLK] && [dict exists $pins Q]}]
}

# Scan chain links
proc scan_successor {inst} {
  set next {}
  foreach iterm [[iterm_net $inst Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  return $next
}

# Clock arrivals of the start's register tree
# The start is timed on its routes at the slow corner, with the capacitance
# that sign-off extracts there, so that a new register goes on a leaf whose
# arrival keeps the tree's spread.
proc read_clock_arrivals {} {
  global leaf_times register_range
  set ::clock_tree_built 1
  read_mode func
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file [corner_rules slow] -for_timing
  set leaf_times [dict create]
  set times {}
  set sinks [::clock_arrival::sinks core_clk]
  dict for {pin time} [dict get $sinks [lindex [dict keys $sinks] 0]] {
    if {[string match *_CLK [get_full_name $pin]]} {
      continue
    }
    dict lappend leaf_times [get_full_name [get_nets -of_objects $pin]] $time
    lappend times $time
  }
  set register_range [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts [format "Start registers clocked %.3f to %.3f ns at the slow corner" {*}$register_range]
}

# Follow a clock net up through buffers to the gate or port that starts it
proc clock_origin {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [iterm_net $driver A]
  }
}

# Choose the clock leaf of a new register
# Of the leaves of the same origin with room under the fanout limit, those
# whose registers lie inside the start's range with a margin for the new
# load are taken first, and of them the nearest to the given point. Where
# none has such an arrival, the leaf nearest the range's middle is taken.
proc choose_leaf {like_net x y} {
  global block leaf_times register_range fanout_limit
  set origin [clock_origin $like_net]
  lassign $register_range earliest latest
  set margin 0.010
  set middle [expr {($earliest + $latest) / 2}]
  set best NULL
  set best_distance 1e30
  set fallback NULL
  set fallback_gap 1e30
  dict for {name times} $leaf_times {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit || [clock_origin $net] ne $origin} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set gap [expr {max(abs($low - $middle), abs($high - $middle))}]
    if {$gap < $fallback_gap} {
      set fallback_gap $gap
      set fallback $net
    }
    if {$low < $earliest + $margin || $high > $latest - $margin} {
      continue
    }
    set distance 1e30
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      }
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    set best $fallback
  }
  if {$best eq "NULL"} {
    error "no clock leaf of $origin has room for another register"
  }
  set times [dict get $leaf_times [$best getName]]
  puts [format "  clock leaf %s: %d sinks, %.3f to %.3f ns" [$best getName] [expr {[llength [$best getITerms]] - 1}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $best
}

# Registers and pins of the start
proc register {name} {
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no register $name in the layout"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Evaluate a cell's output from its Liberty function
proc gate_output {inst values} {
  set master [[$inst getMaster] getName]
  set output [[output_iterm $inst] getMTerm]
  set function [get_property [lindex [get_lib_pins */$master/[$output getName]] 0] function]
  set expression [string map {+ " || " * " && " & " && " | " || " ! "!"} $function]
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  return [expr $expression]
}

# Free spares of a cluster
# A spare is free while no input of any cell hangs on its output.
set ::taken {}
proc free_spares {cluster kind} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "spare_${cluster}_*_$kind" [$inst getName]] && $inst ni $::taken} {
      set net [[output_iterm $inst] getNet]
      if {$net eq "NULL" || [llength [input_iterms $net]] == 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Take a spare off its ties
# Spares may not be touched by repairs, so the mark is lifted for the edit
# and set again once the spare is wired. The tie cells stay where they are.
proc take_spare {cluster kind} {
  set inst [lindex [free_spares $cluster $kind] 0]
  $inst setDoNotTouch 0
  lappend ::taken $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  puts "Using [$inst getName]"
  return $inst
}

# Read a scan chain file
# Sets the file's lines, the chain of each register and each chain's length.
proc read_chains {path} {
  global chain_lines chain_of chain_length
  set handle [open $path]
  set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set chain_of [dict create]
  set chain_length [dict create]
  set chain -1
  foreach line $chain_lines {
    if {[regexp {^chain\s+(\d+)\s} $line match number]} {
      set chain $number
      dict set chain_length $chain 0
    } elseif {[string trim $line] ne "" && $chain >= 0} {
      dict set chain_of [string map {\\ ""} [string trim $line]] $chain
      dict incr chain_length $chain
    }
  }
}

# Follow a net up through buffers and inverters
# Returns the net at the start of the chain and the number of inversions.
proc chain_source {net} {
  set inversions 0
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list $net $inversions]
    }
    set inst [[driver_iterm $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [iterm_net $inst A]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [iterm_net $inst A]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

# Nets of a register's buffer tree
# The register's own net and every net after a chain of buffers only, each
# with its number of loads.
proc buffer_tree {net} {
  set found [list $net]
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set next {}
    foreach current $waiting {
      foreach iterm [input_iterms $current] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          set out [[output_iterm $inst] getNet]
          if {$out ne "NULL" && $out ni $found} {
            lappend found $out
            lappend next $out
          }
        }
      }
    }
    set waiting $next
  }
  return $found
}

# Distance from a point to the nearest pin of a net, in um
proc net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [expr {$best / double($::dbu)}]
}

# The net of a tree with room for one more load, nearest a point
proc nearest_with_room {nets x y} {
  set best NULL
  set best_distance 1e30
  foreach net $nets {
    if {[llength [input_iterms $net]] + 1 > $::fanout_limit} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree of [[lindex $nets 0] getName] has room for another load"
  }
  return $best
}

# Take the cluster of spares that adds the least wire
# Each net that the gates join gets a new pin at the cluster, so its wire
# grows by about the distance from the cluster to its nearest pin. Where a
# register's buffer tree has a net with room nearer, that net is counted.
# Of the clusters that have the spares free and reach all the nets, the one
# that adds the least wire is taken.
proc choose_cluster {side needs nets trees} {
  set clusters {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(c\d+)_\d+_} [$inst getName] match cluster] && $cluster ni $clusters
        && ![string match *_tie_* [$inst getName]]} {
      lappend clusters $cluster
    }
  }
  set best ""
  foreach cluster [lsort $clusters] {
    set enough 1
    foreach {kind count} $needs {
      if {[llength [free_spares $cluster $kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [[lindex [free_spares $cluster [lindex $needs 0]] 0] getLocation] x y
    set distances [lmap net $nets { net_distance $net $x $y }]
    foreach tree $trees {
      lappend distances [net_distance [nearest_with_room $tree $x $y] $x $y]
    }
    set total [tcl::mathop::+ {*}$distances]
    set farthest [tcl::mathfunc::max {*}$distances]
    if {$farthest <= $::spare_reach && ($best eq "" || $total < [lindex $best 1])} {
      set best [list $cluster $total $farthest]
    }
  }
  if {$best eq ""} {
    error "no cluster has the spares of the $side free and reaches all its nets within $::spare_reach um"
  }
  puts [format "Cluster for the %s: %s, %.0f um of added wire, farthest net %.0f um" $side {*}$best]
  return [lindex $best 0]
}

# Check every input of a taken spare and the loads of every net it joins,
# then mark the spares against repairs again
proc finish_spares {} {
  foreach inst $::taken {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [input_iterms $net]] > $::fanout_limit} {
        error "[$net getName] drives [llength [input_iterms $net]] loads, over the fanout limit"
      }
    }
  }
  foreach inst $::taken {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
    $inst setDoNotTouch 1
  }
}
