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
