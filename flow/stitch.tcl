# Scan chain stitch

source [file dirname [info script]]/setup.tcl
open_stage 4_pdn
read_mode func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep groups of logic in boxes of their own
# A level may put the cells whose names match a pattern into a region, so
# that placement keeps each such group where the data flow wants it. Each
# entry gives the region's name, its box in um from the core's lower-left
# corner and the pattern, whose brackets stand for themselves, matched
# against the names without their escapes. The regions are made here, after
# the scan flops have replaced the plain ones, which leave no group.
if {[info exists placement_regions]} {
  foreach entry $placement_regions {
    lassign $entry name x1 y1 x2 y2 pattern
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
      [expr {round(($core_margin_x + $x1) * $dbu)}] [expr {round(($core_margin_y + $y1) * $dbu)}] \
      [expr {round(($core_margin_x + $x2) * $dbu)}] [expr {round(($core_margin_y + $y2) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "Region $name takes no cell"
    }
    puts [format "Region %s %.0f %.0f %.0f %.0f takes %d cells" $name $x1 $y1 $x2 $y2 $count]
  }
}

# Place roughly to learn where the flops are
global_placement -density $place_density

# Collect the scan flops with their centres
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Order the flops along a serpentine
# Strips run west to east and east to west in turn, so that each link of a
# chain is short.
set ordered {}
foreach flop $flops {
  lassign $flop inst x y
  set strip [expr {int($y / $scan_strip_height)}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend ordered [list $strip $key $inst]
}
set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $ordered]] { lindex $entry 2 }]

# Net on a flop's output, made if the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Remove cells that are left driving nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "Removed [[$inst getMaster] getName] [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# Flop with a working asynchronous reset
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_cells} {
      return 0
    }
  }
  return 1
}

# Flop whose data input, once its reset ends, comes only from flops with a
# working reset, ties and the held ports, so that it is known from reset on
proc known_from_reset {inst} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > $::scan_end_cone_limit} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $::scan_end_known_ports} {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        return 0
      }
      if {[$master getName] in $::tie_cells} {
        continue
      }
      if {[$master isSequential]} {
        if {![has_reset $driver]} {
          return 0
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 1
}

# Distance between two flops
proc distance {first second} {
  set box1 [$first getBBox]
  set box2 [$second getBBox]
  expr {abs([$box1 xMin] - [$box2 xMin]) + abs([$box1 yMin] - [$box2 yMin])}
}

# Cut the order into balanced chains
set count [llength $ordered]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$count / $scan_chain_count + ($chain < $count % $scan_chain_count ? 1 : 0)}]
  lappend chains [lrange $ordered $first [expr {$first + $length - 1}]]
  set first [expr {$first + $length}]
}

# Flop that may end a chain
proc may_end {inst} {
  expr {![string match $::scan_end_excluded [$inst getName]] && [has_reset $inst]}
}
set known {}
if {$scan_end_known} {
  foreach inst $ordered {
    if {[may_end $inst] && [known_from_reset $inst]} {
      lappend known $inst
    }
  }
  puts "[llength $known] flops are known from reset on"
}

# Choose each chain's last flop
# It is the flop nearest the chain's last one that has a working reset and
# is no synchronizer's first stage, so that scan_out is known from reset on.
# Where the ends must also be known from their inputs, the nearest such flop
# of any chain is taken, and it trades places with this chain's last flop.
set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set tail [lindex $members end]
  set best ""
  set nearest {}
  foreach inst [expr {$scan_end_known ? $known : $members}] {
    if {(!$scan_end_known && ![may_end $inst]) || $inst in $ends} {
      continue
    }
    set gap [distance $inst $tail]
    if {$best eq "" || $gap < $nearest} {
      set best $inst
      set nearest $gap
    }
  }
  if {$best eq ""} {
    error "Chain $chain has no flop with a reset to end on"
  }
  lappend ends $best
  for {set other 0} {$other < $scan_chain_count} {incr other} {
    set index [lsearch -exact [lindex $chains $other] $best]
    if {$index < 0} {
      continue
    }
    if {$other == $chain} {
      set members [concat [lreplace $members $index $index] [list $best]]
    } else {
      lset chains $other [lreplace [lindex $chains $other] $index $index $tail]
      set members [lreplace $members end end $best]
      puts [format "Chain %d ends on %s of chain %d, %.0f um from its last flop" $chain [$best getName] $other \
        [expr {$nearest / double($dbu)}]]
    }
  }
  lset chains $chain $members
}

# Stitch each chain
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_input connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $net
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  puts "Chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Write the chains for the shift simulation
set file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst [lindex $chains $chain] {
    puts $file "  [$inst getName]"
  }
}
close $file

# Check that every scan input is joined
set open 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan inputs are not joined"
}

save_stage 5_stitch
