# Netlist of the stream gap change

set start $::env(ECO_START)
set out_netlist $::env(ECO_NETLIST)
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
set prefix eco4
set fanout_limit 8

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow rules.tcl]
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Editing the netlist of $start with spare cells only"

source [file join [file dirname [info script]] eco_netlist.tcl]

# Time the start's clock leaves before any edit
read_clock_arrivals

# The net on a pin of the register nearest a point, of the same source
# Registers are taken by distance from the point, and the first whose net
# on the pin comes from the same net through buffers and inverters, with
# the same sense, and has room for one more load is the neighbour whose net
# the new pin joins.
proc neighbour_net {pin like x y} {
  lassign [chain_source $like] root parity
  set registers {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      lappend registers [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $registers] {
    set net [[[lindex $entry 1] findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [input_iterms $net]] + 1 > $::fanout_limit} {
      continue
    }
    lassign [chain_source $net] source inversions
    if {$source eq $root && $inversions % 2 == $parity % 2} {
      return $net
    }
  }
  error "no register's $pin net of the source of [$like getName] has room"
}

# Find the set decision's inputs
# The previous word's store state and valid are the registers init_r1 and
# valid_r1. The current word's valid is valid_r0, taken as the net that
# feeds valid_r1, and its store state as the net that feeds init_r1, which
# carries the complement of running.
set valid_r1_reg [register u_datapath.valid_r1]
set init_r1_reg [register u_datapath.init_r1]
set valid_r1 [iterm_net $valid_r1_reg Q]
set init_r1 [iterm_net $init_r1_reg Q]
set valid_r0_feed [iterm_net $valid_r1_reg D]
set not_running [iterm_net $init_r1_reg D]
lassign [chain_source $valid_r0_feed] source inversions
if {[string map {\\ ""} [$source getName]] ne "u_datapath.valid_r0" || $inversions % 2} {
  error "valid_r1 does not take valid_r0 through buffers ([$source getName], $inversions inversions)"
}
set mode_gate [[driver_iterm $not_running] getInst]
set mode_pins {}
foreach iterm [$mode_gate getITerms] {
  if {[$iterm isInputSignal]} {
    set bit_net [iterm_net $mode_gate [[$iterm getMTerm] getName]]
    if {![regexp {u_datapath\.mode\[(\d)\]} [string map {\\ ""} [$bit_net getName]] match bit]} {
      error "the net before init_r1 is not a gate of the mode register ([$bit_net getName])"
    }
    lappend mode_pins [[$iterm getMTerm] getName] $bit
  }
}
foreach mode {0 1 2 3} {
  set values {}
  foreach {pin bit} $mode_pins {
    dict set values $pin [expr {($mode >> $bit) & 1}]
  }
  if {[gate_output $mode_gate $values] != ($mode != 2)} {
    error "the net before init_r1 is not the complement of running at mode $mode"
  }
}
puts "Gap set from [$valid_r0_feed getName] (valid_r0), [$valid_r1 getName], [$init_r1 getName] and [$not_running getName] (not running)"

# Find the read of STATUS bit 9
# Revision 2 joined the slip flag to bit 9 of the answer as an or with the
# and of the flag and the status read terms. Bit 10 of the answer was 0 in
# that read, so where the terms hold it takes the gap flag instead.
set slip [register u_regs.slip_flag]
set slip_q [iterm_net $slip Q]
set answer9_d [iterm_net [register {u_regs.ack_rdata[9]}] D]
set read_terms {}
foreach iterm [input_iterms $slip_q] {
  set inst [$iterm getInst]
  set out [[output_iterm $inst] getNet]
  if {$out eq "NULL" || ![regexp {^sg13g2_and[234]_} [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [input_iterms $out] {
    set or_gate [$load getInst]
    if {[regexp {^sg13g2_or2_} [[$or_gate getMaster] getName]] && [[output_iterm $or_gate] getNet] eq $answer9_d} {
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne $slip_q} {
          lappend read_terms [$other getNet]
        }
      }
    }
  }
}
if {[llength $read_terms] < 1 || [llength $read_terms] > 2} {
  error "no and of the slip flag with one or two read terms into an or before ack_rdata\[9\]"
}
puts "Status read terms: [lmap net $read_terms { $net getName }]"

# Find the write of STATUS byte 1
# The slip flag keeps itself through !((A1 | A2) & slip_flag), where one of
# A1 and A2 is the complement of write data bit 9 and the other the
# complement of a write of STATUS with byte 1.
set keep NULL
foreach iterm [input_iterms $slip_q] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_o21ai_1" && [[$iterm getMTerm] getName] eq "B1"} {
    set out [[output_iterm $inst] getNet]
    foreach load [input_iterms $out] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_o21ai_1"
          && [[[output_iterm [$load getInst]] getNet] getName] eq [[iterm_net $slip D] getName]} {
        set keep $inst
      }
    }
  }
}
if {$keep eq "NULL"} {
  error "no or-and-invert keeps the slip flag"
}
set no_write NULL
foreach pin {A1 A2} {
  lassign [chain_source [iterm_net $keep $pin]] source inversions
  if {[string match "*u_axi.req_wdata?9?" [string map {\\ ""} [$source getName]]]} {
    if {$inversions % 2 == 0} {
      error "the slip flag's clear takes write data bit 9 without inversion"
    }
  } else {
    set no_write [iterm_net $keep $pin]
  }
}
if {$no_write eq "NULL"} {
  error "the slip flag's clear has no write term beside write data bit 9"
}
set wdata10_tree [buffer_tree [iterm_net [register {u_axi.req_wdata[10]}] Q]]
puts "Clear from [$no_write getName] (no write of STATUS byte 1) and [llength $wdata10_tree] nets of u_axi.req_wdata\[10\]"

# Bit 10 of the answer
set answer10 [register {u_regs.ack_rdata[10]}]
set answer10_d [iterm_net $answer10 D]

# Report the slack that the joined nets keep in the start
# A spare's detour and gate cost at most 0.85 ns at the slow corner, the
# budget of the specification's spare reach.
proc net_slack {net} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay max]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  format "%+.3f ns" [get_property [lindex $paths 0] slack]
}
foreach {what net} [list "valid_r0" $valid_r0_feed "valid_r1" $valid_r1 "init_r1" $init_r1 "not running" $not_running \
    "no write of byte 1" $no_write "answer bit 10" $answer10_d "status read term" [lindex $read_terms 0] \
    "status read term" [lindex $read_terms end]] {
  puts "Slack of the start through [$net getName] ($what): [net_slack $net]"
}

# Take a cluster for each side of the change
# The set decision is made beside the data path's R0 and R1 registers, and
# the flag, its clear and its read beside the register block, since the two
# groups of nets lie about 500 um apart and no cluster reaches both.
set set_cluster [choose_cluster "set decision" {nor2_1 1 nand2_1 1 or2_1 1} \
  [list $valid_r0_feed $valid_r1 $init_r1 $not_running] {}]
set flag_cluster [choose_cluster "flag" {sdfrbpq_1 1 nand2_1 1 inv_2 1 o21ai_1 1 and2_1 1 mux2_1 1} \
  [list $no_write $answer10_d {*}$read_terms] [list $wdata10_tree]]

# Wire the set decision
# !set = !(!(valid_r0 | init_r1) & valid_r1) | !running
set any_nor [take_spare $set_cluster nor2_1]
set set_nand [take_spare $set_cluster nand2_1]
set set_or [take_spare $set_cluster or2_1]
set first_word [new_net]
set not_both [new_net]
set no_set [new_net]
connect $any_nor A $valid_r0_feed
connect $any_nor B $init_r1
connect $any_nor Y $first_word
connect $set_nand A $first_word
connect $set_nand B $valid_r1
connect $set_nand Y $not_both
connect $set_or A $not_both
connect $set_or B $not_running
connect $set_or X $no_set

# Wire the flag, its clear and its keep
# keep = !((no_write | !wdata[10]) & flag), next = !(no_set & keep), so a
# set wins over a clear at the same edge.
set flag [take_spare $flag_cluster sdfrbpq_1]
set data_inverter [take_spare $flag_cluster inv_2]
set keep_gate [take_spare $flag_cluster o21ai_1]
set next_nand [take_spare $flag_cluster nand2_1]
lassign [$flag getLocation] flag_x flag_y
set gap_q [new_net]
set no_data [new_net]
set no_keep [new_net]
set gap_next [new_net]
connect $flag Q $gap_q
connect $data_inverter A [nearest_with_room $wdata10_tree $flag_x $flag_y]
connect $data_inverter Y $no_data
connect $keep_gate A1 $no_write
connect $keep_gate A2 $no_data
connect $keep_gate B1 $gap_q
connect $keep_gate Y $no_keep
connect $next_nand A $no_set
connect $next_nand B $no_keep
connect $next_nand Y $gap_next
connect $flag D $gap_next
puts "Gap flag [$flag getName] takes [$gap_next getName]"

# Read the flag as bit 10
# Where the status read terms hold, the answer's bit 10 was 0 and now
# takes the flag; elsewhere it keeps its own next value.
set read_mux [take_spare $flag_cluster mux2_1]
if {[llength $read_terms] == 2} {
  set read_and [take_spare $flag_cluster and2_1]
  set status_read [new_net]
  connect $read_and A [lindex $read_terms 0]
  connect $read_and B [lindex $read_terms 1]
  connect $read_and X $status_read
} else {
  set status_read [lindex $read_terms 0]
}
set answer10_next [new_net]
connect $read_mux A0 $answer10_d
connect $read_mux A1 $gap_q
connect $read_mux S $status_read
connect $read_mux X $answer10_next
[$answer10 findITerm D] disconnect
connect $answer10 D $answer10_next
puts "Status bit 10: [$answer10 getName] now takes [$answer10_next getName]"

# Reset the flag with the core reset as its neighbours take it
# The net is that of the nearest register whose reset comes from the same
# net as the slip flag's, with room for one more load.
set reset_net [neighbour_net RESET_B [iterm_net $slip RESET_B] $flag_x $flag_y]
connect $flag RESET_B $reset_net
puts [format "Reset from %s, the reset net of the nearest register on the slip flag's reset, %d loads before" \
  [$reset_net getName] [expr {[llength [input_iterms $reset_net]] - 1}]]

# Clock the flag from a leaf of the slip flag's root
# The start is timed on its routes at the slow corner. Of the leaves of the
# same root with room under the fanout limit, whose registers lie inside
# the start's spread, 10 ps from either end, and with a pin within the leaf
# reach of the flag, the one with the fewest sinks is taken, and of those
# the nearest, so that the new pin and its wire load a leaf that the tree
# left light.
set leaf_reach 100
set origin [clock_origin [iterm_net $slip CLK]]
lassign $register_range earliest latest
set leaf NULL
foreach {name times} $leaf_times {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [input_iterms $net]] + 1 > $fanout_limit || [clock_origin $net] ne $origin} {
    continue
  }
  if {[tcl::mathfunc::min {*}$times] < $earliest + 0.010 || [tcl::mathfunc::max {*}$times] > $latest - 0.010} {
    continue
  }
  set distance [net_distance $net $flag_x $flag_y]
  set sinks [llength [input_iterms $net]]
  if {$distance > $leaf_reach} {
    continue
  }
  puts [format "  leaf %s: %d sinks, %.3f to %.3f ns, pin %.0f um from the flag" $name $sinks \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $distance]
  if {$leaf eq "NULL" || $sinks < $leaf_sinks || ($sinks == $leaf_sinks && $distance < $leaf_distance)} {
    set leaf $net
    set leaf_sinks $sinks
    set leaf_distance $distance
  }
}
if {$leaf eq "NULL"} {
  error "no leaf of $origin within $leaf_reach um has room for the flag inside the start's spread"
}
set leaf_arrivals [dict get $leaf_times [$leaf getName]]
puts [format "Clock leaf %s: %d sinks before, %.3f to %.3f ns at the slow corner, nearest pin %.0f um from the flag" \
  [$leaf getName] [llength [input_iterms $leaf]] [tcl::mathfunc::min {*}$leaf_arrivals] \
  [tcl::mathfunc::max {*}$leaf_arrivals] $leaf_distance]
connect $flag CLK $leaf

# Read the scan chains of the start
read_chains $chains_in
puts "Chain lengths before: [dict values $chain_length]"

# Stitch the flag into a shortest chain
# The neighbour is the register of a shortest chain nearest the flag whose
# output has room for one more load and a register after it in the chain.
# The flag takes the neighbour's output on SCD and its scan enable, and
# the next register takes the flag's output.
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
set neighbour NULL
set neighbour_distance 1e30
foreach inst [$block getInsts] {
  set key [string map {\\ ""} [$inst getName]]
  if {![dict exists $chain_of $key] || [dict get $chain_length [dict get $chain_of $key]] != $shortest} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [input_iterms $q]] + 1 > $fanout_limit || [llength [scan_successor $inst]] != 1} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $flag_x) + abs($y - $flag_y)) / double($dbu)}]
  if {$distance < $neighbour_distance} {
    set neighbour $inst
    set neighbour_distance $distance
  }
}
if {$neighbour eq "NULL"} {
  error "no register of a shortest chain can take the flag after it"
}
set next [lindex [scan_successor $neighbour] 0]
set next_inst [$next getInst]
set scan_enable [neighbour_net SCE [iterm_net $neighbour SCE] $flag_x $flag_y]
connect $flag SCE $scan_enable
connect $flag SCD [iterm_net $neighbour Q]
$next disconnect
$next connect $gap_q
set chain [dict get $chain_of [string map {\\ ""} [$neighbour getName]]]
dict incr chain_length $chain
puts [format "Chain %d: %s, then %s (%.0f um away), then %s; scan enable %s" $chain [$neighbour getName] \
  [$flag getName] $neighbour_distance [$next_inst getName] [$scan_enable getName]]
foreach inst [list $neighbour $next_inst] {
  set net [iterm_net $inst CLK]
  if {[dict exists $leaf_times [$net getName]]} {
    set times [dict get $leaf_times [$net getName]]
    puts [format "  %s on %s, %.3f to %.3f ns at the slow corner" [$inst getName] [$net getName] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Check the taken spares and mark them
finish_spares

# Write the netlist and the scan chains
if {$added_cells != 0} {
  error "the change added $added_cells cells"
}
write_verilog $out_netlist
set handle [open $chains_out w]
foreach line $chain_lines {
  puts $handle $line
  if {[string map {\\ ""} [string trim $line]] eq [string map {\\ ""} [$neighbour getName]]} {
    puts $handle "  [$flag getName]"
  }
}
close $handle
set handle [open [file rootname $out_netlist].flop w]
puts $handle "[$flag getName] [$leaf getName]"
close $handle
puts "Chain lengths after: [dict values $chain_length]"
puts "Wrote $out_netlist with no new cell"
