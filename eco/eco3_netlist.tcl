# Netlist of the slip-freeze change

set start $::env(ECO_START)
set out_netlist $::env(ECO_NETLIST)
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
set prefix eco3

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
puts "Editing the netlist of $start with spare cells only"

source [file join [file dirname [info script]] eco_netlist.tcl]

# Registers whose D input a net reaches through logic
proc reached_registers {net depth} {
  set found {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      if {$pin eq "D"} {
        lappend found [string map {\\ ""} [$inst getName]]
      }
      continue
    }
    if {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc reaches {registers pattern} {
  foreach name $registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the freeze of the base
# FREEZE or not recording is one gate output that feeds both the write
# decision of a word and the read of STATUS.FROZEN.
set write_register {u_datapath.write_r1$*}
set status_register {u_regs.ack_rdata?1?$*}
set sw_freeze [iterm_net [register u_regs.sw_freeze] Q]
set freeze NULL
foreach iterm [input_iterms $sw_freeze] {
  set output [output_iterm [$iterm getInst]]
  set reached [reached_registers [$output getNet] 6]
  if {[reaches $reached $write_register] && [reaches $reached $status_register]} {
    if {$freeze ne "NULL"} {
      error "two gates after u_regs.sw_freeze reach both the write decision and the status read"
    }
    set freeze [$output getNet]
  }
}
if {$freeze eq "NULL"} {
  error "no gate after u_regs.sw_freeze reaches both the write decision and the status read"
}
puts "Freeze of the base: [$freeze getName], driven by [[[driver_iterm $freeze] getInst] getName]"

# Read the sense of the freeze net
# Synthesis may build FREEZE or not recording as its complement. With
# sw_freeze high the freeze holds whatever the gate's other inputs are, so
# the gate's function gives the net's sense there.
set freeze_gate [[driver_iterm $freeze] getInst]
set freeze_pins {}
foreach iterm [$freeze_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend freeze_pins [list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq $sw_freeze}]]
  }
}
set senses {}
foreach others {0 1} {
  set values {}
  foreach pin $freeze_pins {
    lassign $pin name is_switch
    dict set values $name [expr {$is_switch ? 1 : $others}]
  }
  lappend senses [gate_output $freeze_gate $values]
}
if {[lindex $senses 0] != [lindex $senses 1]} {
  error "the freeze net does not follow sw_freeze alone when it is high"
}
set freeze_inverted [expr {[lindex $senses 0] == 0}]
puts "The freeze net carries [expr {$freeze_inverted ? {its complement} : {FREEZE or not recording}}]"

# Split its loads into the write decision and the status read
set write_loads {}
set status_loads {}
foreach iterm [input_iterms $freeze] {
  set output [output_iterm [$iterm getInst]]
  set reached [reached_registers [$output getNet] 6]
  set to_write [reaches $reached $write_register]
  set to_status [reaches $reached $status_register]
  if {$to_write == $to_status} {
    error "[[$iterm getInst] getName] of the freeze reaches [expr {$to_write ? {both} : {neither}}] of the write decision and the status read"
  }
  if {$to_write} {
    lappend write_loads $iterm
  } else {
    lappend status_loads $iterm
  }
}
puts "Write decision loads: [llength $write_loads], status read loads: [llength $status_loads]"

# Find the slip decision of revision 2
# The flag's next state is !((A1 | A2) & B1), where A1 | A2 is the
# complement of the slip decision and B1 keeps the flag.
set flag [register u_regs.slip_flag]
set flag_q [iterm_net $flag Q]
set next_gate [[driver_iterm [iterm_net $flag D]] getInst]
if {[[$next_gate getMaster] getName] ne "sg13g2_o21ai_1"} {
  error "the slip flag's next state comes from [[$next_gate getMaster] getName], not the expected and-or-invert"
}
set no_slip_a [iterm_net $next_gate A1]
set no_slip_b [iterm_net $next_gate A2]
puts "Slip decision: the complement of [$no_slip_a getName] | [$no_slip_b getName]"

# Take the cluster nearest to the cells that the change joins
set points [list [[driver_iterm $freeze] getInst] $next_gate {*}[lmap iterm [concat $write_loads $status_loads] { $iterm getInst }]]
set middle_x 0.0
set middle_y 0.0
foreach inst $points {
  lassign [$inst getLocation] x y
  set middle_x [expr {$middle_x + $x / double([llength $points])}]
  set middle_y [expr {$middle_y + $y / double([llength $points])}]
}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_} [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    regexp {^spare_(c\d+)_} [$inst getName] match cluster
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  }
}
set nearest ""
dict for {cluster distances} $clusters {
  set distance [tcl::mathfunc::min {*}$distances]
  if {[llength [free_spares $cluster nor2_1]] && [llength [free_spares $cluster inv_2]] > $freeze_inverted
      && [llength [free_spares $cluster o21ai_1]] && ($nearest eq "" || $distance < $best)} {
    set nearest $cluster
    set best $distance
  }
}
if {$nearest eq ""} {
  error "no cluster has a free nor2_1, inv_2 and o21ai_1"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Cluster %s, %.0f um from the middle of the changed cells" $nearest [expr {$best / double($dbu)}]]

set nor [take_spare $nearest nor2_1]
set inverter [take_spare $nearest inv_2]
set or_invert [take_spare $nearest o21ai_1]

# Turn a complemented freeze net back with a second inverter
if {$freeze_inverted} {
  set restore [take_spare $nearest inv_2]
  set freeze_true [new_net]
  connect $restore A $freeze
  connect $restore Y $freeze_true
} else {
  set freeze_true $freeze
}

# Wire the gates
# The NOR gives !(F | slip_flag) and the or-and-invert gives
# F | slip_flag | slip. Where the loads take F, the inverter gives
# F | slip_flag to the status read and the write decision takes the
# or-and-invert. Where they take the complement of F, the status read takes
# the NOR and the inverter gives the write decision !(F | slip_flag | slip).
set not_frozen [new_net]
set frozen_or_slip [new_net]
connect $nor A $freeze_true
connect $nor B $flag_q
connect $nor Y $not_frozen
connect $or_invert A1 $no_slip_a
connect $or_invert A2 $no_slip_b
connect $or_invert B1 $not_frozen
connect $or_invert Y $frozen_or_slip
if {$freeze_inverted} {
  set status_net $not_frozen
  set write_net [new_net]
  connect $inverter A $frozen_or_slip
  connect $inverter Y $write_net
} else {
  set status_net [new_net]
  set write_net $frozen_or_slip
  connect $inverter A $not_frozen
  connect $inverter Y $status_net
}
foreach iterm $status_loads {
  $iterm disconnect
  $iterm connect $status_net
}
foreach iterm $write_loads {
  $iterm disconnect
  $iterm connect $write_net
}
puts "Status read now takes [$status_net getName], write decision [$write_net getName]"
foreach inst $taken {
  $inst setDoNotTouch 1
}

# Write the netlist and the unchanged chains
if {$added_cells != 0} {
  error "the change added $added_cells cells"
}
write_verilog $out_netlist
file copy -force $chains_in $chains_out
puts "Wrote $out_netlist with no new cell"
