# Netlist of the register bus repair

set start $::env(ECO_START)
set out_netlist $::env(ECO_NETLIST)
set prefix bus
set fanout_limit 8

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Editing the netlist of $start with spare cells only"

source [file join [file dirname [info script]] eco_netlist.tcl]

# Register that drives a net
# Buffers are followed up, and the test-mode multiplexer of a reset
# synchronizer through its functional input, whose select must come from
# test_mode.
proc source_register {net} {
  while 1 {
    set inst [[driver_iterm $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [iterm_net $inst A]
    } elseif {[regexp {^sg13g2_mux2_} $master]} {
      set select [lindex [chain_source [iterm_net $inst S]] 0]
      if {[llength [$select getBTerms]] != 1 || [[lindex [$select getBTerms] 0] getName] ne "test_mode"} {
        error "[$inst getName] selects on [$select getName], not test_mode"
      }
      set net [iterm_net $inst A0]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      return [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""]
    } else {
      error "[$net getName] comes from [$inst getName] ($master), not a register"
    }
  }
}

# Move a pin of a cell of the start to another net
# Registers are marked against repairs, so the mark is lifted for the edit.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $protected
}

proc check_loads {net expected} {
  set found [lsort [lmap iterm [input_iterms $net] { string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]]
  if {$found ne [lsort $expected]} {
    error "[$net getName] drives $found, not only $expected"
  }
}

# Find the readies and the gate of their old clear
# The clear is the AND of the bus reset and the bus-domain copy of the core
# reset, behind buffers that drive nothing else.
set readies {}
foreach name {u_axi.s_axi_awready u_axi.s_axi_wready u_axi.s_axi_arready} {
  dict set readies $name [register $name]
}
set ready_clear [iterm_net [dict get $readies u_axi.s_axi_awready] RESET_B]
set clear_pins {}
dict for {name flop} $readies {
  if {[iterm_net $flop RESET_B] ne $ready_clear} {
    error "$name is cleared by [[iterm_net $flop RESET_B] getName], not by [$ready_clear getName]"
  }
  lappend clear_pins "[string map {\\ ""} [$flop getName]]/RESET_B"
}
check_loads $ready_clear $clear_pins
lassign [chain_source $ready_clear] clear_gate_net inversions
if {$inversions != 0} {
  error "the readies' clear passes $inversions inverters"
}
for {set net $ready_clear} {$net ne $clear_gate_net} {set net $up} {
  set buffer [[driver_iterm $net] getInst]
  set up [iterm_net $buffer A]
  check_loads $up [list "[string map {\\ ""} [$buffer getName]]/A"]
}
set clear_gate [[driver_iterm $clear_gate_net] getInst]
if {![regexp {^sg13g2_and2_} [[$clear_gate getMaster] getName]]} {
  error "the readies' clear comes from [[$clear_gate getMaster] getName], not an AND"
}
foreach pin {A B} {
  set net [iterm_net $clear_gate $pin]
  switch [source_register $net] {
    u_axi_rst.stage2 { set bus_reset_pin $pin; set bus_reset $net }
    u_core_rst_axi.stage2 { set core_reset_pin $pin; set core_reset $net }
    default { error "[$clear_gate getName]/$pin comes from [source_register $net]" }
  }
}
if {![info exists bus_reset] || ![info exists core_reset]} {
  error "[$clear_gate getName] does not join the bus reset and the core reset's bus-domain copy"
}
puts "Readies cleared through [$clear_gate getName] from [$bus_reset getName] and [$core_reset getName]"

# Clear the readies by the bus reset alone
# A net of the bus reset's buffer tree with room for four more loads takes
# them and the clear of the lost transfer's register.
set bus_reset_net NULL
foreach net [buffer_tree $bus_reset] {
  if {[llength [input_iterms $net]] + 4 <= $fanout_limit && [source_register $net] eq "u_axi_rst.stage2"} {
    set bus_reset_net $net
    break
  }
}
if {$bus_reset_net eq "NULL"} {
  error "no net of the bus reset's tree has room for the readies"
}
set take_write [iterm_net [dict get $readies u_axi.s_axi_awready] D]
set take_read [iterm_net [dict get $readies u_axi.s_axi_arready] D]
dict for {name flop} $readies {
  reconnect [$flop findITerm RESET_B] $bus_reset_net
}
puts "Readies now cleared by [$bus_reset_net getName]"

# Gate the write readies with the core reset's copy
# The old clear's AND takes the write offer in place of the bus reset, and
# its net, with the buffers on it, now feeds both write readies.
reconnect [$clear_gate findITerm $bus_reset_pin] $take_write
foreach name {u_axi.s_axi_awready u_axi.s_axi_wready} {
  set flop [dict get $readies $name]
  reconnect [$flop findITerm D] $ready_clear
}
puts "Write readies take [$take_write getName] and the core reset's copy through [$clear_gate getName]"

# Give both write readies from the awready register
# The wready port's buffers take awready's output, and the scan links that
# hung on the port's path take the wready register's own output, so the
# chains stay as they are.
set awready_out [iterm_net [dict get $readies u_axi.s_axi_awready] Q]
set wready_out [iterm_net [dict get $readies u_axi.s_axi_wready] Q]
set port_path [list $wready_out]
set port_buffers {}
set scan_links {}
for {set i 0} {$i < [llength $port_path]} {incr i} {
  set net [lindex $port_path $i]
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_links $iterm
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      if {$net eq $wready_out} {
        lappend port_buffers $iterm
      }
      lappend port_path [[output_iterm $inst] getNet]
    } else {
      error "the wready port's path drives [$inst getName]"
    }
  }
}
set port_names [concat {*}[lmap net $port_path { lmap bterm [$net getBTerms] { $bterm getName } }]]
if {"s_axi_wready" ni $port_names} {
  error "the wready register's buffers do not reach the port s_axi_wready"
}
if {[llength [input_iterms $awready_out]] + [llength $port_buffers] > $fanout_limit} {
  error "[$awready_out getName] has no room for the wready port's buffers"
}
foreach iterm $port_buffers {
  reconnect $iterm $awready_out
}
foreach iterm $scan_links {
  reconnect $iterm $wready_out
}
puts "The wready port takes [$awready_out getName], and [llength $scan_links] scan links take [$wready_out getName]"

# Take the core reset's copy at a clock edge for the lost transfer
# The register holds the complement of core_reset_seen and is cleared by the
# copy. It is cleared by the bus reset instead, and its next state is ANDed
# with the copy.
set seen [register u_axi.core_reset_seen]
if {[lindex [chain_source [iterm_net $seen RESET_B]] 0] ne [lindex [chain_source $core_reset] 0]} {
  error "[$seen getName] is not cleared by the core reset's copy"
}
set seen_next [iterm_net $seen D]
reconnect [$seen findITerm RESET_B] $bus_reset_net
puts "[$seen getName] now cleared by [$bus_reset_net getName]"

# Find the background read's answer, request and pending flag
set answer_flop [register u_datapath.u_bg.snoop_ack]
set answer [iterm_net $answer_flop Q]
set request [iterm_net [register u_regs.bg_rd_req] Q]
set pending [register u_regs.bg_pending]
set pending_next [iterm_net $pending D]
set bus_in_reset [iterm_net [register u_axi_rst.in_reset] Q]
set answer_loads {}
foreach iterm [input_iterms $answer] {
  if {[[$iterm getMTerm] getName] ni {SCD}} {
    lappend answer_loads $iterm
  }
}
puts "Answer [$answer getName] with [llength $answer_loads] loads, request [$request getName]"
puts "Pending flag's next state [$pending_next getName], bus reset copy [$bus_in_reset getName]"

# Take the clusters
set arready [dict get $readies u_axi.s_axi_arready]
set ready_cluster [choose_cluster "read ready" {and2_1 1} [list $take_read $core_reset [iterm_net $arready Q]] {}]
set ready_and [take_spare $ready_cluster and2_1]
set seen_cluster [choose_cluster "lost transfer" {and2_1 1} [list $seen_next $core_reset [iterm_net $seen Q]] {}]
set seen_and [take_spare $seen_cluster and2_1]
set answer_cluster [choose_cluster "answer" {inv_2 1 nor2_1 1} [list $answer $request] {}]
set answer_inverter [take_spare $answer_cluster inv_2]
set answer_nor [take_spare $answer_cluster nor2_1]

# Take the cluster nearest the pending flag
# The bus reset copy lies at the register bus, some 700 um from the flag,
# so its wire is long from any cluster, and the gates stand at the flag.
lassign [$pending getLocation] pending_x pending_y
set pending_cluster ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_\d+_inv_2$} [$inst getName] match cluster] || $inst in $taken} {
    continue
  }
  if {[llength [free_spares $cluster inv_2]] < 1 || [llength [free_spares $cluster nor2_1]] < 1} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $pending_x) + abs($y - $pending_y)) / double($dbu)}]
  if {$pending_cluster eq "" || $distance < $pending_distance} {
    set pending_cluster $cluster
    set pending_distance $distance
  }
}
if {$pending_cluster eq ""} {
  error "no cluster has an inverter and a NOR free for the pending flag"
}
puts [format "Cluster for the pending flag: %s, %.0f um from it" $pending_cluster $pending_distance]
set pending_inverter [take_spare $pending_cluster inv_2]
set pending_nor [take_spare $pending_cluster nor2_1]

# Gate the read ready
set read_ready [new_net]
connect $ready_and A $take_read
connect $ready_and B $core_reset
connect $ready_and X $read_ready
reconnect [$arready findITerm D] $read_ready

# Gate the lost transfer's next state
set seen_kept [new_net]
reconnect [$seen findITerm D] $seen_kept
connect $seen_and A $seen_next
connect $seen_and B $core_reset
connect $seen_and X $seen_kept

# Take the answer only when no request is on its way
# The NOR gives !request & answer to every load of the answer but the scan
# chain.
set answer_low [new_net]
set answer_taken [new_net]
connect $answer_inverter A $answer
connect $answer_inverter Y $answer_low
connect $answer_nor A $request
connect $answer_nor B $answer_low
connect $answer_nor Y $answer_taken
foreach iterm $answer_loads {
  reconnect $iterm $answer_taken
}

# Clear the pending flag on the bus reset copy
set pending_low [new_net]
set pending_kept [new_net]
reconnect [$pending findITerm D] $pending_kept
connect $pending_inverter A $pending_next
connect $pending_inverter Y $pending_low
lassign [$pending_nor getLocation] nor_x nor_y
connect $pending_nor A [nearest_with_room [buffer_tree $bus_in_reset] $nor_x $nor_y]
connect $pending_nor B $pending_low
connect $pending_nor Y $pending_kept

# Check the taken spares and mark them
finish_spares

# Write the netlist
if {$added_cells != 0} {
  error "the change added $added_cells cells"
}
write_verilog $out_netlist
puts "Wrote $out_netlist with no new cell"
