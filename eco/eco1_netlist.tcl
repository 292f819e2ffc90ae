# Netlist of the rounding change

set start $::env(ECO_START)
set synth_netlist $::env(ECO_SYNTH)
set out_netlist $::env(ECO_NETLIST)
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
set prefix eco1
set fanout_limit 8

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow rules.tcl]
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
puts "Editing the netlist of $start"

# Load the shared edit procedures
source [file join [file dirname [info script]] eco_netlist.tcl]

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
  lassign $cell master pins
  if {[dict exists $pins CLK] && [dict exists $pins Q] && [$block findInst [db_name $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
puts "New registers: [llength $new_registers]"

# Map a leaf of a cone to the layout's net
proc layout_net {synth_net} {
  global synth_driver synth_cells block
  if {[dict exists $synth_driver $synth_net]} {
    lassign [dict get $synth_driver $synth_net] name pin
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "the leaf $name is not in the layout"
    }
    return [iterm_net $inst $pin]
  }
  set bterm [$block findBTerm [string trim $synth_net]]
  if {$bterm eq "NULL"} {
    error "no driver for $synth_net"
  }
  return [$bterm getNet]
}

# Copy the fan-in cone of a net, and return the layout's net for it
proc copy_cone {synth_net} {
  global synth_driver synth_cells copied block db
  if {[dict exists $copied $synth_net]} {
    return [dict get $copied $synth_net]
  }
  if {![dict exists $synth_driver $synth_net]} {
    return [layout_net $synth_net]
  }
  lassign [dict get $synth_driver $synth_net] name out_pin
  if {[is_register $name] && [$block findInst [db_name $name]] ne "NULL"} {
    return [layout_net $synth_net]
  }
  lassign [dict get $synth_cells $name] master pins
  if {[is_register $name] || [string match "*tie*" $master]} {
    error "the cone of $synth_net reaches $name ($master)"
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
set handle [open $chains_in]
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
    dict set chain_of [string trim $line] $chain
    dict incr chain_length $chain
  }
}
set chain_count [dict size $chain_length]
set flops [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $new_registers]}]
set chain_goal [expr {($flops + $chain_count - 1) / $chain_count}]
puts "Chain lengths: [dict values $chain_length], at most $chain_goal each after the change"

# Add each new register beside one of its own clock
# The neighbour is the one of the same clock whose clock leaf, scan enable
# and tied reset have the most room under the fanout limit. The new register
# takes its scan enable and reset, and a leaf of the same clock chosen by
# arrival and distance, and starts at the neighbour's place, so that its
# clock wire stays short.
read_clock_arrivals
set clock_neighbour [dict create]
set places [dict create]
foreach name $new_registers {
  lassign [dict get $synth_cells $name] master pins
  set clock [dict get $pins CLK]
  set neighbour NULL
  set fewest 1000000
  dict for {other cell} $synth_cells {
    set other_pins [lindex $cell 1]
    if {$other eq $name || ![dict exists $other_pins CLK] || [dict get $other_pins CLK] ne $clock} {
      continue
    }
    set inst [$block findInst [db_name $other]]
    if {$inst eq "NULL"} {
      continue
    }
    set sinks 0
    foreach pin {CLK SCE RESET_B} {
      if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        set sinks [expr {max($sinks, [llength [[iterm_net $inst $pin] getITerms]])}]
      }
    }
    if {$sinks < $fewest} {
      set fewest $sinks
      set neighbour $inst
      set neighbour_pins $other_pins
    }
  }
  if {$neighbour eq "NULL"} {
    error "no register in the layout shares the clock of $name"
  }
  set register [odb::dbInst_create $block [$neighbour getMaster] [db_name $name]]
  set q_net [odb::dbNet_create $block [db_name [dict get $pins Q]]]
  connect $register Q $q_net
  connect $register D [copy_cone [dict get $pins D]]
  set leaf [choose_leaf [iterm_net $neighbour CLK] {*}[$neighbour getLocation]]
  connect $register CLK $leaf
  connect $register SCE [iterm_net $neighbour SCE]
  if {[dict exists $pins RESET_B]} {
    if {[dict get $pins RESET_B] ne [dict get $neighbour_pins RESET_B] && ![string match "*tie*" \
          [lindex [dict get $synth_cells [lindex [dict get $synth_driver [dict get $pins RESET_B]] 0]] 0]]} {
      error "$name has a reset of its own"
    }
    connect $register RESET_B [iterm_net $neighbour RESET_B]
  }
  dict set clock_neighbour $register $neighbour
  dict set places [$register getName] [$neighbour getLocation]
  puts "Added [$register getName] on [$leaf getName] beside [$neighbour getName] (at most $fewest loads before)"
}

# Trace a clock net back through the tree to its port
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set id [$net getId]
  if {![dict exists $clock_roots $id]} {
    set root [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
    dict set clock_roots $id $root
  }
  return [dict get $clock_roots $id]
}

# Find the nearest scan flop of a chain with the clock root of a new register
proc chain_predecessor {register chain} {
  global block chain_of chain_inserts clock_neighbour
  set neighbour [dict get $clock_neighbour $register]
  lassign [$neighbour getLocation] near_x near_y
  set root [clock_root [iterm_net $neighbour CLK]]
  set best NULL
  set nearest 1e30
  dict for {inst_name flop_chain} $chain_of {
    if {$flop_chain != $chain || [dict exists $chain_inserts $inst_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "the chain flop $inst_name is not in the layout"
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance >= $nearest || [clock_root [iterm_net $inst CLK]] ne $root
        || [llength [scan_successor $inst]] != 1} {
      continue
    }
    set nearest $distance
    set best $inst
  }
  return [list $best $nearest]
}

# Share the new registers among the chains short of the goal
# Chains are stitched by location, so a lane's own registers lie in a few
# chains only. Each chain takes as many new registers as it lacks, and of
# every such sharing the one whose longest link to a nearest scan flop is
# shortest is taken, then the one shortest in total.
set registers [dict keys $clock_neighbour]
set chain_inserts [dict create]
set open_chains {}
dict for {chain length} $chain_length {
  if {$length < $chain_goal} {
    lappend open_chains $chain
  }
}
set link_distance [dict create]
foreach register $registers {
  foreach chain $open_chains {
    dict set link_distance $register $chain [lindex [chain_predecessor $register $chain] 1]
  }
}

proc share {index room worst total sharing} {
  global registers link_distance best_worst best_total best_sharing
  if {$index == [llength $registers]} {
    if {$worst < $best_worst || ($worst == $best_worst && $total < $best_total)} {
      set best_worst $worst
      set best_total $total
      set best_sharing $sharing
    }
    return
  }
  set register [lindex $registers $index]
  dict for {chain left} $room {
    if {$left == 0} {
      continue
    }
    set distance [dict get $link_distance $register $chain]
    set next_worst [expr {max($worst, $distance)}]
    if {$next_worst > $best_worst || ($next_worst == $best_worst && $total + $distance >= $best_total)} {
      continue
    }
    share [expr {$index + 1}] [dict replace $room $chain [expr {$left - 1}]] $next_worst \
      [expr {$total + $distance}] [concat $sharing [list $register $chain]]
  }
}

set room [dict create]
foreach chain $open_chains {
  dict set room $chain [expr {$chain_goal - [dict get $chain_length $chain]}]
}
set best_worst 1e30
set best_total 1e30
set best_sharing {}
share 0 $room 0 0 {}
if {[llength $best_sharing] == 0} {
  error "the chains short of $chain_goal flops cannot take [llength $registers] registers"
}

# Link each register after the nearest free scan flop of its chain
foreach {register chain} $best_sharing {
  lassign [chain_predecessor $register $chain] predecessor distance
  if {$predecessor eq "NULL"} {
    error "chain $chain has no scan flop for [$register getName]"
  }
  set next [lindex [scan_successor $predecessor] 0]
  $next disconnect
  $next connect [iterm_net $register Q]
  connect $register SCD [iterm_net $predecessor Q]
  dict set chain_inserts [$predecessor getName] [$register getName]
  dict incr chain_length $chain
  puts [format "Linked %s after %s in chain %d, %.1f um from its clock neighbour" [$register getName] \
    [$predecessor getName] $chain [expr {$distance / 1000.0}]]
}
puts "Chain lengths after: [dict values $chain_length]"

# Tell the polarity of a two-input gate's output
proc gate_value {master values} {
  set family [regsub {_[0-9]+$} [$master getName] ""]
  dict with values {}
  switch -- $family {
    sg13g2_xor2 { return [expr {$A ^ $B}] }
    sg13g2_xnor2 { return [expr {!($A ^ $B)}] }
    sg13g2_and2 { return [expr {$A & $B}] }
    sg13g2_nand2 { return [expr {!($A & $B)}] }
    sg13g2_or2 { return [expr {$A | $B}] }
    sg13g2_nor2 { return [expr {!($A | $B)}] }
    sg13g2_nand2b { return [expr {!(!$A_N & $B)}] }
    sg13g2_nor2b { return [expr {!($A | !$B_N)}] }
  }
  return [liberty_value $master $values]
}

# Evaluate a cell's Liberty function for the input values given
proc liberty_value {master values} {
  set cell [$master getName]
  set function ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set function [get_property [lindex [get_lib_pins */$cell/[$mterm getName]] 0] function]
    }
  }
  if {$function eq ""} {
    error "no function for $cell"
  }
  set expression [string map {* && + || & && | ||} $function]
  foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {![dict exists $values $pin]} {
      error "$cell: no value for $pin"
    }
  }
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $values \1]}]
  return [expr [subst $expression]]
}

# Follow a net up through buffers to the net that they copy
proc root_net {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [iterm_net $driver A]
  }
}

# Inputs of a cell: pin name and net
proc input_nets {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $inputs
}

# Tell whether a cell sees base[0] and step[0] only through their and
# Every value of its other inputs is tried. step_inverted says that the net
# carries the inverse of step[0].
proc takes_generate {inst a_net x_net step_inverted} {
  set x_root [root_net $x_net]
  set others {}
  foreach {pin net} [input_nets $inst] {
    if {$net ne $a_net && [root_net $net] ne $x_root} {
      lappend others $pin
    }
  }
  for {set word 0} {$word < (1 << [llength $others])} {incr word} {
    set by_generate [dict create]
    foreach a {0 1} {
      foreach x {0 1} {
        set values [dict create]
        foreach {pin net} [input_nets $inst] {
          if {$net eq $a_net} {
            dict set values $pin $a
          } elseif {[root_net $net] eq $x_root} {
            dict set values $pin $x
          } else {
            dict set values $pin [expr {($word >> [lsearch $others $pin]) & 1}]
          }
        }
        set generate [expr {$a & ($x ^ $step_inverted)}]
        set value [gate_value [$inst getMaster] $values]
        if {[dict exists $by_generate $generate] && [dict get $by_generate $generate] != $value} {
          return 0
        }
        dict set by_generate $generate $value
      }
    }
  }
  return 1
}

proc truth_table {inst a_net x_net} {
  set table {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach a {0 1} {
    foreach x {0 1} {
      set values [dict create]
      foreach {pin net} $inputs {
        dict set values $pin [expr {$net eq $a_net ? $a : $x}]
      }
      lappend table [gate_value [$inst getMaster] $values]
    }
  }
  return $table
}

# Move a cell's output to a new net, and return that net
proc split_output {inst} {
  set iterm [output_iterm $inst]
  set old [$iterm getNet]
  set net [new_net]
  $iterm disconnect
  $iterm connect $net
  return [list $net $old]
}

# Find a copy of a register's output at a lane
# Buffers and inverters are followed from the register. Of the copies with
# room for one more load under the fanout limit, the one nearest the lane is
# taken, a stage counting as 30 um. A far copy of few stages would load the
# register's own net with a long wire.
proc lane_source {register target {least_depth 0}} {
  lassign [$target getLocation] target_x target_y
  set queue [list [iterm_net $register Q] 0 $register 0]
  set best {}
  set best_cost 1e30
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted driver depth]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set family [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
      if {[$iterm isInputSignal] && ($family eq "sg13g2_buf" || $family eq "sg13g2_inv")} {
        lappend queue [[output_iterm $inst] getNet] [expr {$inverted ^ ($family eq "sg13g2_inv")}] $inst [expr {$depth + 1}]
      }
    }
    lassign [$driver getLocation] x y
    set cost [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0 + 30 * $depth}]
    if {$depth >= $least_depth && [llength [$net getITerms]] + 1 <= $::fanout_limit + 1 && $cost < $best_cost} {
      set best [list $net $inverted]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "no copy of [$register getName] has room for another load"
  }
  return $best
}

# Round each lane's update
# The rounding bit d[k-1] is chosen from difference bits 3 to 10 by k, and
# enters the adder as a carry into bit 0: the sum of bit 0 takes it by an
# exclusive or, and the carry out of bit 0 becomes the majority of base[0],
# step[0] and the rounding bit.
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set at [string first ".u_update/" $name]
  if {$at > 0} {
    set lane [string range $name 0 [expr {$at - 1}]]
    if {$lane ni $lanes} {
      lappend lanes $lane
    }
  }
}
puts "Update lanes: [llength $lanes]"

set shift_registers {}
foreach bit {0 1 2} {
  set found [$block findInst "u_datapath.shift\\\[$bit\\\]\$_DFF_PP0_"]
  if {$found eq "NULL"} {
    error "no register for bit $bit of the shift"
  }
  lappend shift_registers $found
}

# Drive each slice's rounding selects from the register side
# A buffer for each shift bit and slice stands at the first copy of the
# register and drives the long wires to the slice's lanes, so that the
# selects do not wait for the end of the shift's buffer tree, and the
# register itself takes no new load.
set trunks [dict create]
foreach register $shift_registers {
  lassign [lane_source $register $register 1] source inverted
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_location [[$iterm getInst] getLocation]
    }
  }
  foreach lane $lanes {
    regexp {u_slice(\d+)} $lane -> slice
    if {[dict exists $trunks $register $slice]} {
      continue
    }
    set trunk [new_inst sg13g2_buf_8]
    set trunk_net [new_net]
    connect $trunk A $source
    connect $trunk X $trunk_net
    dict set trunks $register $slice [list $trunk_net $inverted]
    dict set places [$trunk getName] $source_location
  }
}

# Follow a net through repair buffers and pairs of inverters to the net that
# reaches a lane's adder with the same sense
proc adder_net {net lane} {
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set following {}
    foreach entry $frontier {
      lassign $entry current inverted
      set repeaters {}
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string first "$lane.u_update/" [$inst getName]] == 0 && !$inverted} {
          return $current
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          lappend repeaters $inst
        }
      }
      foreach inst $repeaters {
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend following [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    set frontier $following
  }
  return $net
}

foreach lane [lsort $lanes] {
  # Find the sum and carry of bit 0
  # Repair may have put buffers or a pair of inverters between the base
  # register and the adder, so the adder's own input net is followed.
  set a_net [adder_net [iterm_net [$block findInst "$lane.base_r5\\\[0\\\]\$_DFF_P_"] Q] $lane]
  set bit_cells {}
  foreach iterm [$a_net getITerms] {
    set inst [$iterm getInst]
    if {[string first "$lane.u_update/" [$inst getName]] == 0} {
      lappend bit_cells $inst
    }
  }
  # The sum and the carry of bit 0 are the two-input cells of base[0] and
  # step[0]. Synthesis may also fold the carry into a wider cell of bit 1,
  # which then takes base[0] and step[0] as a pair, and repair may give
  # each its own buffered copy of step[0].
  set x_net {}
  foreach inst $bit_cells {
    set inputs [input_nets $inst]
    if {[llength $inputs] == 4} {
      foreach {pin net} $inputs {
        if {$net ne $a_net} {
          if {$x_net ne {} && [root_net $net] ne [root_net $x_net]} {
            error "$lane: the two-input cells of base\[0\] take different nets"
          }
          set x_net $net
        }
      }
    }
  }
  set x_root [root_net $x_net]
  set sum_cell {}
  set carry_cell {}
  set generate_users {}
  foreach inst $bit_cells {
    set inputs [input_nets $inst]
    if {[llength $inputs] != 4} {
      set has_step 0
      foreach {pin net} $inputs {
        if {[root_net $net] eq $x_root} {
          set has_step 1
        }
      }
      if {!$has_step} {
        error "$lane: [$inst getName] takes base\[0\] without step\[0\]"
      }
      lappend generate_users $inst
      continue
    }
    set table [truth_table $inst $a_net $x_net]
    if {$table eq {0 1 1 0} || $table eq {1 0 0 1}} {
      set sum_cell $inst
    } elseif {$carry_cell eq {}} {
      set carry_cell $inst
      set carry_table $table
    } else {
      error "$lane: two carries of bit 0"
    }
  }
  if {$sum_cell eq {} || $carry_cell eq {}} {
    error "$lane: no sum and carry at bit 0"
  }

  # Tell the polarities from the carry's one odd entry
  # Entries run over (a, x) = 00, 01, 10, 11. The carry a & step[0] differs
  # from its other entries only at a = 1 and step[0] = 1.
  set ones [llength [lsearch -all $carry_table 1]]
  if {$ones == 1} {
    set carry_inverted 0
    set odd [lsearch $carry_table 1]
  } elseif {$ones == 3} {
    set carry_inverted 1
    set odd [lsearch $carry_table 0]
  } else {
    error "$lane: [[$carry_cell getMaster] getName] is no carry"
  }
  if {$odd < 2} {
    error "$lane: the carry is true without base\[0\]"
  }
  set step_inverted [expr {$odd == 2}]

  # Choose the rounding bit by k
  # Each select gets a buffer of its own at the lane, sized for its two
  # multiplexer selects or one, fed from the slice's long wire.
  set select {}
  regexp {u_slice(\d+)} $lane -> slice
  foreach register $shift_registers cell {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2} {
    lassign [dict get $trunks $register $slice] source inverted
    set buffer [new_inst $cell]
    set buffered [new_net]
    connect $buffer A $source
    connect $buffer X $buffered
    lappend select [list $buffered $inverted]
  }
  lassign [lindex $select 0] k0_net k0_inverted
  lassign [lindex $select 1] k1_net k1_inverted
  lassign [lindex $select 2] k2_net k2_inverted
  set quarters {}
  foreach fine_high {0 1} {
    set mux [new_inst sg13g2_mux4_1]
    connect $mux S0 $k0_net
    connect $mux S1 $k1_net
    foreach s1 {0 1} {
      foreach s0 {0 1} {
        set fine [expr {4 * $fine_high + 2 * ($s1 ^ $k1_inverted) + ($s0 ^ $k0_inverted)}]
        set bit [expr {3 + $fine}]
        set register [$block findInst "$lane.difference_r5\\\[$bit\\\]\$_DFF_P_"]
        if {$register eq "NULL"} {
          error "$lane: no register for difference bit $bit"
        }
        connect $mux A[expr {2 * $s1 + $s0}] [iterm_net $register Q]
      }
    }
    set net [new_net]
    connect $mux X $net
    lappend quarters $net
  }

  # The high bit of k - 4 is the inverse of k[2]
  set round_mux [new_inst sg13g2_mux2_1]
  set round_net [new_net]
  connect $round_mux S $k2_net
  connect $round_mux A[expr {$k2_inverted}] [lindex $quarters 1]
  connect $round_mux A[expr {1 - $k2_inverted}] [lindex $quarters 0]
  connect $round_mux X $round_net

  # Add the rounding bit to the sum of bit 0
  lassign [split_output $sum_cell] propagate_net sum_net
  set sum_xor [new_inst sg13g2_xor2_1]
  connect $sum_xor A $propagate_net
  connect $sum_xor B $round_net
  connect $sum_xor X $sum_net

  # Carry out: the majority of base[0], step[0] and the rounding bit
  # The rounding bit settles well before step[0], so the existing carry of
  # base[0] and step[0] passes one more gate only. A true carry becomes
  # g | r (a | s) in an and-or gate, and an inverted one !g & !(r a) & !(r s).
  lassign [split_output $carry_cell] generate_net carry_net
  if {!$carry_inverted} {
    set family [lindex {sg13g2_or2_1 sg13g2_nand2b_1} $step_inverted]
    set either [new_inst $family]
    set either_net [new_net]
    connect $either [expr {$step_inverted ? "A_N" : "A"}] $a_net
    connect $either B $x_net
    connect $either [expr {$step_inverted ? "Y" : "X"}] $either_net
    set carry_gate [new_inst sg13g2_a21o_2]
    connect $carry_gate A1 $round_net
    connect $carry_gate A2 $either_net
    connect $carry_gate B1 $generate_net
    connect $carry_gate X $carry_net
  } else {
    # Keep step[0] to one gate ahead of the and: !(r s) is a nand of the
    # true step, or !r | !s of the inverted one.
    set round_base [new_inst sg13g2_nand2_1]
    set round_base_net [new_net]
    connect $round_base A $round_net
    connect $round_base B $a_net
    connect $round_base Y $round_base_net
    set round_step_net [new_net]
    if {!$step_inverted} {
      set round_step [new_inst sg13g2_nand2_1]
      connect $round_step A $round_net
      connect $round_step B $x_net
      connect $round_step Y $round_step_net
    } else {
      set round_inverter [new_inst sg13g2_inv_1]
      set round_inverted_net [new_net]
      connect $round_inverter A $round_net
      connect $round_inverter Y $round_inverted_net
      set round_step [new_inst sg13g2_or2_1]
      connect $round_step A $round_inverted_net
      connect $round_step B $x_net
      connect $round_step X $round_step_net
    }
    set carry_gate [new_inst sg13g2_and3_2]
    connect $carry_gate A $generate_net
    connect $carry_gate B $round_base_net
    connect $carry_gate C $round_step_net
    connect $carry_gate X $carry_net
  }

  # Give the wider cells the new carry in place of base[0] and step[0]
  # Each takes the pair only through its and, so both pins take the carry.
  if {[llength $generate_users] > 0} {
    if {$carry_inverted} {
      set true_carry [new_inst sg13g2_inv_2]
      set true_carry_net [new_net]
      connect $true_carry A $carry_net
      connect $true_carry Y $true_carry_net
    } else {
      set true_carry_net $carry_net
    }
  }
  foreach inst $generate_users {
    if {![takes_generate $inst $a_net $x_net $step_inverted]} {
      error "$lane: [$inst getName] takes base\[0\] and step\[0\] other than through their and"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq $a_net || [root_net [$iterm getNet]] eq $x_root)} {
        $iterm disconnect
        $iterm connect $true_carry_net
      }
    }
    puts "  [$inst getName] ([[$inst getMaster] getName]) now takes the carry of bit 0"
  }
  puts "Rounded $lane: sum [[$sum_cell getMaster] getName], carry [[$carry_cell getMaster] getName], k copies [lmap s $select {[lindex $s 0] getName}]"
}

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
  dict for {predecessor register} $chain_inserts {
    if {[string map {\\ ""} $predecessor] eq $name} {
      puts $handle "  $register"
    }
  }
}
close $handle
puts "Wrote $out_netlist with $serial new cells and nets"
