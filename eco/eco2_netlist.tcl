# Netlist of the turn-slip change

set start $::env(ECO_START)
set synth_netlist $::env(ECO_SYNTH)
set out_netlist $::env(ECO_NETLIST)
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
set prefix eco2
set fanout_limit 8

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow rules.tcl]
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
puts "Editing the netlist of $start"

# Load the shared edit procedures
source [file join [file dirname [info script]] eco_netlist.tcl]

# Register masters, loads and drivers
proc is_register_master {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find a register of the layout by its RTL name
proc register {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  set plain "[string map {\\ ""} $name]\$"
  foreach inst [$::block getInsts] {
    if {[string first $plain [string map {\\ ""} [$inst getName]]] == 0 && [is_register_master [$inst getMaster]]} {
      return $inst
    }
  }
  error "no register $name in the layout"
}

# Read the top module of the patched synthesis
set handle [open $synth_netlist]
set text [read $handle]
close $handle
set top_start [string first "\nmodule itt(" $text]
set text [string range $text $top_start end]
set synth_cells [dict create]
set synth_driver [dict create]
foreach {match master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
  set pins [dict create]
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string trim $net]
    dict set pins $pin $net
    if {[is_output [$db findMaster $master] $pin]} {
      dict set synth_driver $net [list $name $pin]
    }
  }
  dict set synth_cells $name [list $master $pins]
}
puts "Read [dict size $synth_cells] cells of the patched synthesis"

# Find the registers that the layout lacks
set new_registers {}
dict for {name cell} $synth_cells {
  if {[is_register $name] && [$block findInst [db_name $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
puts "New registers: [llength $new_registers] ([join $new_registers {, }])"

# Logic values of nets
# A net's value is a bit vector over patterns: every pattern of the chosen
# registers is listed once, and every other register or port takes random
# bits. Each value is taken twice with other random bits, so that a net that
# depends on nothing else is told by the two values being equal.
set functions [dict create]
proc cell_function {master pin} {
  global functions
  set key "$master/$pin"
  if {![dict exists $functions $key]} {
    set text [get_property [get_lib_pins */$master/$pin] function]
    set expression [string map {! ~ * & + |} $text]
    regsub -all {\m([A-Za-z_]\w*)\M} $expression {$value(\1)} expression
    dict set functions $key $expression
  }
  return [dict get $functions $key]
}

proc start_values {names} {
  global width mask pattern_values sim_values random_values
  set width [expr {1 << [llength $names]}]
  set mask [expr {(1 << $width) - 1}]
  set pattern_values [dict create]
  foreach name $names index [lsearch -all $names *] {
    set bits 0
    for {set pattern 0} {$pattern < $width} {incr pattern} {
      if {($pattern >> $index) & 1} {
        set bits [expr {$bits | (1 << $pattern)}]
      }
    }
    dict set pattern_values $name $bits
  }
  set sim_values {}
  set random_values {}
}

proc random_bits {} {
  set bits 0
  for {set done 0} {$done < $::width} {incr done 30} {
    set bits [expr {($bits << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$bits & $::mask}]
}

proc net_value {net run {depth 0}} {
  global sim_values random_values pattern_values mask
  set key "$run/[$net getId]"
  if {[dict exists $sim_values $key]} {
    return [dict get $sim_values $key]
  }
  set name [$net getName]
  if {[dict exists $pattern_values $name]} {
    return [dict get $pattern_values $name]
  }
  set out [driver $net]
  if {$out eq "NULL" || $depth > 12 || [is_register_master [[$out getInst] getMaster]]
      || [[[$out getInst] getMaster] getType] ne "CORE"} {
    if {![dict exists $random_values $key]} {
      dict set random_values $key [random_bits]
    }
    return [dict get $random_values $key]
  }
  set inst [$out getInst]
  set master_name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set value([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $run [expr {$depth + 1}]]
    }
  }
  set function [cell_function $master_name [[$out getMTerm] getName]]
  set result [expr {$function eq "1" ? $mask : [expr "($function) & $mask"]}]
  dict set sim_values $key $result
  return $result
}

# Nets a few gates after the given nets
proc nets_after {nets levels} {
  set found [dict create]
  set front $nets
  for {set level 0} {$level <= $levels} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $found [$net getId]]} {
        continue
      }
      dict set found [$net getId] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_register_master [$inst getMaster]] && [[$inst getMaster] getType] eq "CORE"} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Build a product of terms from existing nets
# Each literal is a register and the value it must have. Nets up to four
# gates after those registers that are a product of some of the literals,
# or the inverse of one, are found by their values, and the fewest of them
# with room under the fanout limit are chosen. The result is returned as a
# net and whether it is inverted.
proc literal_bits {literal} {
  lassign $literal net_name value
  set bits [dict get $::pattern_values $net_name]
  return [expr {$value ? $bits : ~$bits & $::mask}]
}

proc implied_literals {bits literals} {
  set implied {}
  set product $::mask
  foreach literal $literals {
    set literal_bits [literal_bits $literal]
    if {($bits & ~$literal_bits & $::mask) == 0} {
      lappend implied $literal
      set product [expr {$product & $literal_bits}]
    }
  }
  return [list $implied $product]
}

proc existing_product {what literals {room 1}} {
  global mask block
  set names {}
  set registers {}
  foreach literal $literals {
    lassign $literal name value
    set inst [register $name]
    set net [iterm_net $inst Q]
    lappend names [$net getName]
    lappend registers $net
    lappend named_literals [list [$net getName] $value]
  }
  start_values $names
  set all_literals {}
  foreach name $names {
    lappend all_literals [list $name 0] [list $name 1]
  }

  # Find the nets that are products of the literals
  set candidates {}
  foreach net [nets_after $registers 4] {
    if {[$net isSpecial] || [loads $net] + $room > $::fanout_limit} {
      continue
    }
    set first [net_value $net 0]
    if {$first != [net_value $net 1] || $first == 0 || $first == $mask} {
      continue
    }
    foreach inverted {0 1} {
      set bits [expr {$inverted ? ~$first & $mask : $first}]
      lassign [implied_literals $bits $all_literals] implied product
      if {$product != $bits} {
        continue
      }
      set wanted 1
      foreach literal $implied {
        if {$literal ni $named_literals} {
          set wanted 0
        }
      }
      if {$wanted} {
        lappend candidates [list $net $inverted $implied]
      }
    }
  }

  # Cover the literals with the fewest products
  set uncovered $named_literals
  set chosen {}
  while {[llength $uncovered] > 0} {
    set best {}
    set best_count 0
    set best_loads 0
    foreach candidate $candidates {
      lassign $candidate net inverted implied
      set count 0
      foreach literal $implied {
        if {$literal in $uncovered} {
          incr count
        }
      }
      if {$count > $best_count || ($count == $best_count && $count > 0 && [loads $net] < $best_loads)} {
        set best $candidate
        set best_count $count
        set best_loads [loads $net]
      }
    }
    if {$best eq {}} {
      error "$what: no net with room for [lindex $uncovered 0]"
    }
    lappend chosen [lrange $best 0 1]
    set left {}
    foreach literal $uncovered {
      if {$literal ni [lindex $best 2]} {
        lappend left $literal
      }
    }
    set uncovered $left
  }
  puts "$what from [llength $chosen] existing nets: [lmap term $chosen {format %s%s [expr {[lindex $term 1] ? {!} : {}}] [[lindex $term 0] getName]}]"
  return $chosen
}

# Build the product of terms, each a net and whether it is inverted
proc and_terms {terms} {
  set positive {}
  set negative {}
  foreach term $terms {
    lassign $term net inverted
    if {$inverted} {
      lappend negative $net
    } else {
      lappend positive $net
    }
  }
  if {[llength $positive] == 0 && [llength $negative] == 1} {
    set gate [new_inst sg13g2_inv_1]
    set net [new_net]
    connect $gate A [lindex $negative 0]
    connect $gate Y $net
    return $net
  }
  if {[llength $positive] == 1 && [llength $negative] == 1} {
    set gate [new_inst sg13g2_nor2b_1]
    set net [new_net]
    connect $gate A [lindex $negative 0]
    connect $gate B_N [lindex $positive 0]
    connect $gate Y $net
    return $net
  }
  while {[llength $negative] > 0} {
    set group [lrange $negative 0 3]
    set negative [lrange $negative 4 end]
    if {[llength $group] == 1} {
      lappend positive [and_terms [list [list [lindex $group 0] 1]]]
      continue
    }
    set gate [new_inst sg13g2_nor[llength $group]_1]
    set net [new_net]
    foreach net_in $group pin {A B C D} {
      if {$net_in ne ""} {
        connect $gate $pin $net_in
      }
    }
    connect $gate Y $net
    lappend positive $net
  }
  while {[llength $positive] > 1} {
    set group [lrange $positive 0 3]
    set positive [lrange $positive 4 end]
    set gate [new_inst sg13g2_and[llength $group]_1]
    set net [new_net]
    foreach net_in $group pin {A B C D} {
      if {$net_in ne ""} {
        connect $gate $pin $net_in
      }
    }
    connect $gate X $net
    lappend positive $net
  }
  return [lindex $positive 0]
}

proc or_nets {first second} {
  set gate [new_inst sg13g2_or2_1]
  set net [new_net]
  connect $gate A $first
  connect $gate B $second
  connect $gate X $net
  return $net
}

# Find a copy of a register's output with room for one more load
# Buffers are followed from the register, and the copy with the fewest loads
# is taken.
set register_taps [dict create]
proc register_copy {net} {
  set start $net
  set queue [list $net]
  set best {}
  set best_loads 1000000
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set count [loads $net]
    if {$count < $best_loads} {
      set best $net
      set best_loads $count
    }
    foreach iterm [$net getITerms] {
      set family [regsub {_[0-9]+$} [[[$iterm getInst] getMaster] getName] ""]
      if {[$iterm isInputSignal] && $family eq "sg13g2_buf"} {
        lappend queue [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  # Keep new loads off the register's own output
  # A register of the layout often drives a timed path from its output
  # alone, and a new cone may stand hundreds of um away, so the new loads
  # hang on a buffer of their own beside the register.
  if {$best eq $start} {
    if {![dict exists $::register_taps [$start getName]]} {
      set tap [new_inst sg13g2_buf_4]
      set tap_net [new_net]
      connect $tap A $start
      connect $tap X $tap_net
      foreach iterm [$start getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set ::places [$tap getName] [[$iterm getInst] getLocation]
        }
      }
      dict set ::register_taps [$start getName] $tap_net
      puts "Tapped [$start getName] with [$tap getName] for the new loads"
    }
    return [dict get $::register_taps [$start getName]]
  }
  if {$best_loads + 1 <= $::fanout_limit} {
    return $best
  }

  # Split the fullest copy's loads over a new buffer
  # Where every copy is full, one load of the copy with the fewest moves
  # behind a new buffer, which then has room.
  set moved {}
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [regsub {_[0-9]+$} [[[$iterm getInst] getMaster] getName] ""] ne "sg13g2_buf"} {
      set moved $iterm
    }
  }
  if {$moved eq {}} {
    error "no copy of [$net getName] has room for another load"
  }
  set buffer [new_inst sg13g2_buf_1]
  set buffer_net [new_net]
  connect $buffer A $best
  connect $buffer X $buffer_net
  $moved disconnect
  $moved connect $buffer_net
  dict set ::places [$buffer getName] [[$moved getInst] getLocation]
  puts "Moved [[$moved getInst] getName]/[[$moved getMTerm] getName] behind [$buffer getName] to make room on [$best getName]"
  return $buffer_net
}

# Map a leaf of a cone to the layout's net
proc layout_net {synth_net} {
  global synth_driver block new_nets
  set synth_net [string trim $synth_net]
  if {[dict exists $new_nets $synth_net]} {
    return [dict get $new_nets $synth_net]
  }
  if {[dict exists $synth_driver $synth_net]} {
    lassign [dict get $synth_driver $synth_net] name pin
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "the leaf $name is not in the layout"
    }
    return [register_copy [iterm_net $inst $pin]]
  }
  set bterm [$block findBTerm $synth_net]
  if {$bterm eq "NULL"} {
    error "no driver for $synth_net"
  }
  return [$bterm getNet]
}

# Copy the fan-in cone of a net, and return the layout's net for it
# Buffers and inverter pairs of the synthesis are left out, since the copy is
# small and far from its limits.
proc copy_cone {synth_net} {
  global synth_driver synth_cells copied block
  set synth_net [string trim $synth_net]
  if {[dict exists $copied $synth_net]} {
    return [dict get $copied $synth_net]
  }
  if {![dict exists $synth_driver $synth_net]} {
    return [layout_net $synth_net]
  }
  lassign [dict get $synth_driver $synth_net] name out_pin
  if {[is_register $name]} {
    return [layout_net $synth_net]
  }
  lassign [dict get $synth_cells $name] master pins
  if {[string match "*tie*" $master]} {
    error "the cone of $synth_net reaches $name ($master)"
  }
  if {[string match "sg13g2_buf_*" $master]} {
    set net [copy_cone [dict get $pins A]]
    dict set copied $synth_net $net
    return $net
  }
  if {[string match "sg13g2_inv_*" $master] && [dict exists $synth_driver [dict get $pins A]]} {
    set inner [dict get $pins A]
    set inner_cell [dict get $synth_cells [lindex [dict get $synth_driver $inner] 0]]
    if {[string match "sg13g2_inv_*" [lindex $inner_cell 0]]} {
      set net [copy_cone [dict get [lindex $inner_cell 1] A]]
      dict set copied $synth_net $net
      return $net
    }
  }
  set inst [new_inst $master]
  set net [new_net]
  dict set copied $synth_net $net
  dict for {pin net_name} $pins {
    if {$pin eq $out_pin} {
      connect $inst $pin $net
    } else {
      connect $inst $pin [copy_cone $net_name]
    }
  }
  return $net
}
set copied [dict create]

# Read the scan chains of the start
read_chains $chains_in
puts "Chain lengths: [dict values $chain_length]"

# Place each new register beside a register of its reset
# The neighbour has the same reset in the synthesis, a chain that is among
# the shortest, and stands nearest the registers of the new one's cone. The
# new register starts at the neighbour's place, follows it in its chain and
# takes its scan enable and reset, or a net of the same buffer tree with
# room under the fanout limit where the neighbour's is full. Its clock leaf
# comes from the origin of its own clock in the synthesis, chosen by arrival
# and distance, since the registers beside the turn logic are behind clock
# gates of their own.
proc cone_registers {synth_net {seen {}}} {
  global synth_driver synth_cells block
  set found {}
  set synth_net [string trim $synth_net]
  if {![dict exists $synth_driver $synth_net] || $synth_net in $seen} {
    return {}
  }
  lassign [dict get $synth_driver $synth_net] name pin
  if {[is_register $name]} {
    set inst [$block findInst [db_name $name]]
    return [expr {$inst eq "NULL" ? {} : [list $inst]}]
  }
  lappend seen $synth_net
  dict for {pin net_name} [lindex [dict get $synth_cells $name] 1] {
    if {$net_name ne $synth_net} {
      lappend found {*}[cone_registers $net_name $seen]
    }
  }
  return [lsort -unique $found]
}

proc best_neighbour {name} {
  global synth_cells block chain_of chain_length chain_inserts fanout_limit
  lassign [dict get $synth_cells $name] master pins
  set anchors [cone_registers [dict get $pins D]]
  if {[llength $anchors] == 0} {
    error "$name has no register of the layout in its cone"
  }
  set anchor_x 0
  set anchor_y 0
  foreach inst $anchors {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x / double([llength $anchors])}]
    set anchor_y [expr {$anchor_y + $y / double([llength $anchors])}]
  }
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]

  set neighbour NULL
  set nearest 1e30
  dict for {other cell} $synth_cells {
    set other_pins [lindex $cell 1]
    if {$other eq $name || ![dict exists $other_pins CLK]
        || ![dict exists $other_pins RESET_B] || [dict get $other_pins RESET_B] ne [dict get $pins RESET_B]} {
      continue
    }
    set inst [$block findInst [db_name $other]]
    if {$inst eq "NULL" || [dict exists $chain_inserts [$inst getName]]} {
      continue
    }
    set key [string map {\\ ""} [$inst getName]]
    if {![dict exists $chain_of $key] || [dict get $chain_length [dict get $chain_of $key]] != $shortest} {
      continue
    }
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm RESET_B] eq "NULL" || [llength [scan_successor $inst]] != 1} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set neighbour $inst
    }
  }
  if {$neighbour eq "NULL"} {
    error "no register of the layout can take $name beside it"
  }
  return [list $neighbour $nearest [expr {round($anchor_x)}] [expr {round($anchor_y)}]]
}

# Follow a net up through buffers to the cell or port that starts it
proc buffer_origin {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [iterm_net $driver A]
  }
}

# A net of the same buffer tree with room for one more load, nearest a point
proc net_with_room {net x y} {
  global block fanout_limit
  if {[loads $net] + 1 <= $fanout_limit} {
    return $net
  }
  set origin [buffer_origin $net]
  set best NULL
  set best_distance 1e30
  foreach other [$block getNets] {
    if {[$other getSigType] ne "SIGNAL" || [loads $other] + 1 > $fanout_limit || [buffer_origin $other] ne $origin} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $other
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree of [$net getName] has room for another load"
  }
  return $best
}

# The layout clock net of a register that the synthesis clocks as this one
proc clock_like {name} {
  global synth_cells block
  set clock [dict get [lindex [dict get $synth_cells $name] 1] CLK]
  dict for {other cell} $synth_cells {
    set other_pins [lindex $cell 1]
    if {$other ne $name && [dict exists $other_pins CLK] && [dict get $other_pins CLK] eq $clock} {
      set inst [$block findInst [db_name $other]]
      if {$inst ne "NULL"} {
        return [iterm_net $inst CLK]
      }
    }
  }
  error "no register of the layout shares the clock of $name"
}

# Take the register nearest its neighbour first
# Beyond this reach in um a new register stands beside its cone instead.
set scan_link_reach 100
set dbu [$block getDbUnitsPerMicron]
read_clock_arrivals
set new_nets [dict create]
set new_insts [dict create]
set places [dict create]
set chain_inserts [dict create]
set waiting $new_registers
while {[llength $waiting] > 0} {
  set nearest 1e30
  foreach candidate $waiting {
    lassign [best_neighbour $candidate] inst distance x y
    if {$distance < $nearest} {
      set nearest $distance
      set name $candidate
      set neighbour $inst
      set anchor [list $x $y]
    }
  }
  set waiting [lsearch -all -inline -exact -not $waiting $name]
  lassign [dict get $synth_cells $name] master pins

  set inst [odb::dbInst_create $block [$neighbour getMaster] [db_name $name]]
  incr added_cells
  set q_net [odb::dbNet_create $block [db_name [dict get $pins Q]]]
  connect $inst Q $q_net
  dict set new_nets [dict get $pins Q] $q_net
  dict set new_insts $name $inst

  # Stand beside the cone, or beside a neighbour that is near it
  # A neighbour far from the cone is only the new register's place in the
  # shortest chain, reached by a buffer at each end of the scan link, so
  # that neither register's own output carries the long wire.
  set far [expr {$nearest > $scan_link_reach * $dbu}]
  set place [expr {$far ? $anchor : [$neighbour getLocation]}]
  dict set places [$inst getName] $place
  foreach pin {SCE RESET_B} {
    connect $inst $pin [net_with_room [iterm_net $neighbour $pin] {*}$place]
  }
  set leaf [choose_leaf [clock_like $name] {*}$place]
  connect $inst CLK $leaf

  # Follow the neighbour in its chain
  set next [lindex [scan_successor $neighbour] 0]
  $next disconnect
  if {$far} {
    set into [new_inst sg13g2_buf_1]
    set into_net [new_net]
    connect $into A [iterm_net $neighbour Q]
    connect $into X $into_net
    dict set places [$into getName] [$neighbour getLocation]
    connect $inst SCD $into_net
    set out [new_inst sg13g2_buf_1]
    set out_net [new_net]
    connect $out A $q_net
    connect $out X $out_net
    dict set places [$out getName] $place
    $next connect $out_net
  } else {
    $next connect $q_net
    connect $inst SCD [iterm_net $neighbour Q]
  }
  dict set chain_inserts [$neighbour getName] [$inst getName]
  set chain [dict get $chain_of [string map {\\ ""} [$neighbour getName]]]
  dict incr chain_length $chain
  puts [format "Added %s after %s in chain %d on %s (%d sinks before, %.1f um from its cone)" [$inst getName] \
    [$neighbour getName] $chain [$leaf getName] [expr {[loads $leaf] - 1}] \
    [expr {$nearest / 1000.0}]]
}

# Connect the new registers' inputs
foreach name $new_registers {
  set inst [dict get $new_insts $name]
  connect $inst D [copy_cone [dict get [lindex [dict get $synth_cells $name] 1] D]]
}

# Read STATUS bit 9
# Where a register read of STATUS finishes with the link up, bit 9 of the
# answer was 0 before the change, so the flag joins it by an or.
set read_literals {
  {u_regs.state[0] 1} {u_regs.state[1] 0} {u_regs.kind[0] 0} {u_regs.kind[1] 0} {u_axi.req_write 0}
  {u_regs.index[0] 0} {u_regs.index[1] 1} {u_regs.index[2] 0} {u_regs.index[3] 0} {u_regs.index[4] 0}
  {u_core_rst.in_reset 0} {u_axi_rst.in_reset 0}
}
set read_terms [existing_product "Read of STATUS" $read_literals]
set slip_q [layout_net "\\u_regs.slip_flag"]
set read_bit [and_terms [concat [list [list $slip_q 0]] $read_terms]]
set answer [register "u_regs.ack_rdata\[9\]"]
set answer_d [[$answer findITerm D] getNet]
set answer_next [or_nets $answer_d $read_bit]
[$answer findITerm D] disconnect
connect $answer D $answer_next
puts "Read data bit 9: [$answer getName] now takes [$answer_next getName]"

# Write the netlist and the scan chains
write_verilog $out_netlist
set handle [open [file rootname $out_netlist].places w]
dict for {name location} $places {
  puts $handle [list $name {*}$location]
}
close $handle
set handle [open $chains_out w]
foreach line $chain_lines {
  puts $handle $line
  set name [string map {\\ ""} [string trim $line]]
  dict for {neighbour inst_name} $chain_inserts {
    if {[string map {\\ ""} $neighbour] eq $name} {
      puts $handle "  $inst_name"
    }
  }
}
close $handle
puts "Chain lengths after: [dict values $chain_length]"
puts "Wrote $out_netlist with $added_cells new cells"
