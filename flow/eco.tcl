# Functional change on a routed layout

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set start $::env(ECO_START)
set netlist $::env(ECO_NETLIST)
set out $::env(ECO_OUT)
set name $::env(ECO_NAME)
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
file mkdir $out/reports

read_db $start
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "Changing $start to $netlist"

# Record the start's places and connections
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Route globally from the start's routes
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Take on the new netlist as written
# Cells are matched by name and every pin is connected as the netlist says.
# The tool's own netlist update is not used, because it re-derives logic and
# takes out repair buffers that the limits of fanout and slew need.
proc layout_name {verilog_name} {
  set verilog_name [string trim $verilog_name]
  if {[string index $verilog_name 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $verilog_name 1 end]]
  }
  return $verilog_name
}

# Keep the fill of a metal-only change, whose cells all stay
if {!$metal_only} {
  remove_fillers
}
set handle [open $netlist]
set text [read $handle]
close $handle
set db [ord::get_db]
set cells [dict create]
foreach {match master inst_name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
  set master [$db findMaster $master]
  if {$master eq "NULL" || [$master isFiller]} {
    continue
  }
  set pins [dict create]
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net_name [string trim $net_name]
    if {[string index $net_name 0] ne "\{"} {
      dict set pins $pin [layout_name $net_name]
      continue
    }

    # Spread a bus, most significant bit first
    set bits [regexp -all -inline {\\\S+|[^\s,\{\}]+} $net_name]
    set index [llength $bits]
    foreach bit $bits {
      dict set pins "$pin\[[incr index -1]\]" [layout_name $bit]
    }
  }
  dict set cells [layout_name $inst_name] [list $master $pins]
}
puts "Read [dict size $cells] cells of $netlist"

set removed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $cells [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set changed_pins 0
dict for {inst_name cell} $cells {
  lassign $cell master pins
  set inst [$block findInst $inst_name]
  set created [expr {$inst eq "NULL"}]
  if {$created} {
    set inst [odb::dbInst_create $block $master $inst_name]
  } elseif {[$inst getMaster] ne $master} {
    error "$inst_name changes from [[$inst getMaster] getName] to [$master getName]"
  }

  # Lift a spare's protection while its pins are set
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![dict exists $pins $pin]} {
      if {$net ne "NULL"} {
        $iterm disconnect
        incr changed_pins
      }
      continue
    }
    set net_name [dict get $pins $pin]
    set target [$block findNet $net_name]
    if {$net ne "NULL" && $target eq $net} {
      continue
    }
    if {$target eq "NULL"} {
      puts "New net $net_name"
      set target [odb::dbNet_create $block $net_name]
    }
    if {$net ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $target
    incr changed_pins
    if {!$created} {
      puts "Connected $inst_name/$pin to $net_name"
    }
  }
  $inst setDoNotTouch $protected
}
puts "Cells removed $removed_cells, pins connected anew $changed_pins"
if {$metal_only && ($removed_cells > 0 || [dict size $cells] != [dict size $start_places])} {
  error "a metal-only change may add or remove no cell ([dict size $start_places] before, [dict size $cells] after)"
}

# Start each new cell at the middle of the placed cells that it drives
# Cells are placed beside their loads, working back from the start's cells,
# so that a buffer stands at the lane that it drives and not at its distant
# source. A cell whose loads are never placed goes to the middle of all its
# placed neighbours.
proc place_new_cells {loads_only} {
  set placed 0
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ($loads_only && ![$iterm isOutputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced] && (!$loads_only || [$other isInputSignal])} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      incr placed
    }
  }
  return $placed
}
# Start the cells that the netlist change places itself
set places [file rootname $netlist].places
if {[file exists $places]} {
  set handle [open $places]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line inst_name x y
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$places names $inst_name, which the netlist lacks"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  close $handle
}
while {[place_new_cells 1] > 0} {}
while {[place_new_cells 0] > 0} {}

# Place only the new cells
# Every cell of the start is locked where it stands, so that legalization
# moves none of them, and is given back its own status afterwards. A cell
# that the netlist change has put elsewhere is legalized with the new ones.
set new_cells {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $start_places $inst_name]} {
    set place [dict get $start_places $inst_name]
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getLocation] eq [lrange $place 0 1]} {
      $inst setPlacementStatus LOCKED
    } elseif {[$inst getLocation] ne [lrange $place 0 1]} {
      puts "Moved by the netlist change: $inst_name"
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend new_cells $inst
  }
}
puts "New cells: [llength $new_cells]"
if {!$metal_only} {
  # Keep a free site on each side of a new cell, so that its pins can be
  # reached beside cells that the routes already hold in
  set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 1 -right 1
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Count the cells that moved or went away
set moved 0
set removed 0
dict for {inst_name place} $start_places {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list {*}[$inst getLocation] [$inst getPlacementStatus]] ne $place} {
    incr moved
  }
}
puts "Cells added [llength $new_cells], moved $moved, removed $removed"

# Clear the wires of nets whose pins changed
set touched 0
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[dict exists $start_pins $net_name] && [dict get $start_pins $net_name] eq [net_pins $net]} {
    continue
  }
  incr touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets to route again: $touched"
global_route -end_incremental -congestion_report_file $out/reports/${name}_congestion.rpt

# Route in detail and repair antennas
detailed_route -output_drc $out/reports/${name}_drc.rpt -verbose 1
check_antennas
if {$metal_only && [ant::antenna_violation_count] > 0} {
  error "antenna violations on the changed nets, and a metal-only change may add no diode"
}
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc $out/reports/${name}_drc.rpt -verbose 1
  check_antennas
}

# Route again the signal nets of any violation left
# The router sometimes leaves a knot beside a rail on a net that it changed.
# Clearing those nets' wires and routing them again has opened it. From the
# second round the nets of a cell that the violation names are routed again
# too, since a knot against a cell's pin can need room on that cell's own
# nets.
proc violation_nets {report round} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    foreach {match net} [regexp -all -inline {net:(\S+)} $line] {
      set found [$block findNet $net]
      if {$found ne "NULL" && ![$found isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
    if {$round < 2} {
      continue
    }
    foreach {match inst_name} [regexp -all -inline {inst:(\S+)} $line] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
          lappend nets [$net getName]
        }
      }
    }
  }
  close $handle
  return $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set nets [violation_nets $out/reports/${name}_drc.rpt $round]
  if {[llength $nets] == 0} {
    break
  }
  puts "Routing again: $nets"
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/reports/${name}_drc.rpt -verbose 1
}

# Fill the rows
if {!$metal_only} {
  filler_placement $fill_cells
}
global_connect
check_placement

# Save the layout and netlist
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
puts "Saved $name"

# Time the extracted layout at each corner
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $out/$name.spef
puts "Routed timing"
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  puts "At the $corner corner"
  report_checks -path_delay max -scene $corner -format end
  report_checks -path_delay min -scene $corner -format end
}
set report $out/reports/${name}_func.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
