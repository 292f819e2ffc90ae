# Extraction rules by corner

# Write the kit's rules with the capacitance of one corner
# Sign-off extracts every corner with the kit's rules and scales the
# capacitance alone, to its maximum RC at the slow corner and its minimum at
# the fast one. The rows of each table give spacing, coupling, fringe and
# resistance, and the resistance tables carry no capacitance.
proc corner_rules {corner} {
  set scale [dict get $::corner_capacitance $corner]
  set source $::rcx_rules
  set target $::build/rules/rcx_$corner.rules
  file mkdir [file dirname $target]
  set input [open $source]
  set output [open $target w]
  set resistance_table 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set resistance_table [expr {$kind eq "RESOVER"}]
    } elseif {!$resistance_table && [regexp {^\s*[0-9.eE+-]+(\s+[0-9.eE+-]+){3}\s*$} $line]} {
      lassign $line spacing coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $target
}
