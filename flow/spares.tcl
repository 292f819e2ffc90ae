# Spare cells

source [file dirname [info script]]/setup.tcl
open_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic cells and flops, by centre
# Buffers, inverters, ties, delay cells and clock cells are left out, since a
# late change is made in the logic that they serve.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    return 0
  }
  set name [$master getName]
  return [expr {![regexp {^sg13g2_(buf|inv|tie|dly|antenna|slgcp|lgcp|fill|decap)} $name]}]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set logic {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    lappend logic [list $inst {*}[centre $inst]]
  }
}
puts "Logic cells and flops: [llength $logic]"

# Tiles no larger than the reach
# A level may lay them over the rows alone, so that a strip of the core that
# holds only macros adds no tile row.
if {$spare_tiles_on_rows} {
  set boxes [lmap row [$block getRows] { $row getBBox }]
  set core [odb::Rect]
  $core init [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}
set reach [expr {round($spare_reach * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $reach))}]
set rows [expr {int(ceil(double([$core dy]) / $reach))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
puts [format "Tiles: %d x %d of %.1f x %.1f um" $columns $rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]

# One cluster at the middle of the logic of each tile that has some
set sums [dict create]
foreach entry $logic {
  lassign $entry inst x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict update sums [list $column $row] sum {
    if {![info exists sum]} {
      set sum {0 0 0}
    }
    lassign $sum count sum_x sum_y
    set sum [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}
set clusters {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $sums]]] {
  lassign [dict get $sums $key] count sum_x sum_y
  lassign $key column row
  lappend clusters [list "tile $column $row" [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
puts "Tiles with logic: [llength $clusters] of [expr {$columns * $rows}]"

# One more cluster at the middle of each group that late changes touch
# A group whose cells lie on both sides of a macro row can have its middle
# over the macros, where no row is. Its cluster then stands at the middle of
# its larger part, above or below that middle, where its logic is.
proc over_rows {x y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] intersects [odb::Point $x $y]]} {
      return 1
    }
  }
  return 0
}
proc middle {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}
foreach {group patterns} $spare_groups {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [is_logic $inst]} {
        lappend members [centre $inst]
        break
      }
    }
  }
  set count [llength $members]
  if {$count == 0} {
    error "Group $group matches no logic cell"
  }
  lassign [middle $members] middle_x middle_y
  if {![over_rows $middle_x $middle_y]} {
    set below [lmap point $members { if {[lindex $point 1] < $middle_y} { set point } else { continue } }]
    set above [lmap point $members { if {[lindex $point 1] >= $middle_y} { set point } else { continue } }]
    set part [expr {[llength $below] >= [llength $above] ? $below : $above}]
    lassign [middle $part] middle_x middle_y
    puts [format "Group %s: middle over no row, cluster at the middle of its %d cells %s it" $group \
      [llength $part] [expr {[llength $below] >= [llength $above] ? "below" : "above"}]]
  }
  lappend clusters [list "group $group" $middle_x $middle_y $count]
}

# Add a cluster at the farthest logic cell until every one is within reach
# The middle of a tile's cells need not lie within the reach of all of them.
set reach_added 0
while 1 {
  set worst 0
  set farthest {}
  foreach entry $logic {
    lassign $entry inst x y
    set nearest ""
    foreach cluster $clusters {
      lassign $cluster reason cluster_x cluster_y
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest [list $x $y]
    }
  }
  if {$worst <= $reach} {
    break
  }
  lappend clusters [list "reach" {*}$farthest 1]
  incr reach_added
}
puts [format "Largest reach from a logic cell or flop: %.0f um (at most %d), %d clusters added for it" \
  [expr {$worst / double($dbu)}] $spare_reach $reach_added]

# Tie cells
proc new_tie {cluster master_name place} {
  set name [format "spare_c%02d_tie_%d" $cluster [incr ::tie_count($cluster)]]
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
  place_in_cluster $inst $place
  $inst setDoNotTouch 1
  return $net
}

# Cells of a cluster stand in a small block around its point
proc place_in_cluster {inst place} {
  upvar #0 cursor($place) cursor
  lassign $place x y
  if {![info exists cursor]} {
    set cursor [list 0 0]
  }
  lassign $cursor offset row
  set width [[$inst getMaster] getWidth]
  if {$offset + $width > 30 * $::dbu} {
    set offset 0
    incr row
  }
  set row_height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - 15 * $::dbu + $offset}] [expr {$y + ($row - 1) * $row_height}]
  $inst setPlacementStatus PLACED
  set cursor [list [expr {$offset + $width}] $row]
}

# Create the clusters
# Gates and ties may not be touched by any repair. Flops are left free,
# since the clock tree tools stop on a register that they may not change,
# and their clock pins are tied low with their other inputs unless a clock
# is named for them.
set index 0
set table {}
foreach cluster $clusters {
  lassign $cluster reason x y count
  incr index
  set place [list $x $y]
  set low_net ""
  set low_pins 0
  set high_net ""
  set number 0
  foreach {master_name copies} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "No cell $master_name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set kind [regsub {^sg13g2_} $master_name ""]
      set inst [odb::dbInst_create $block $master [format "spare_c%02d_%02d_%s" $index [incr number] $kind]]
      place_in_cluster $inst $place
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$pin eq "CLK" && $spare_flop_clock ne ""} {
          $iterm connect [[$block findBTerm $spare_flop_clock] getNet]
        } elseif {[$iterm isInputSignal] && $pin in $spare_high_pins} {
          if {$high_net eq ""} {
            set high_net [new_tie $index sg13g2_tiehi $place]
          }
          $iterm connect $high_net
        } elseif {[$iterm isInputSignal]} {
          if {$low_net eq "" || $low_pins == $spare_tie_fanout} {
            set low_net [new_tie $index sg13g2_tielo $place]
            set low_pins 0
          }
          $iterm connect $low_net
          incr low_pins
        }
      }
      if {![string match sg13g2_sdf* $master_name]} {
        $inst setDoNotTouch 1
      }
    }
  }
  lappend table [format "  c%02d  %9.1f %9.1f  %6d  %s" $index [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $count $reason]
}
global_connect

# Report the clusters
puts "Spare clusters: [llength $clusters]"
puts "  name         x um      y um   cells  for"
puts [join $table "\n"]

save_stage 6_spares
write_verilog $build/6_spares.v
