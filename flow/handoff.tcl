# Hand-off views of one corner

set corner $::env(CORNER)
set corners [list $corner]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rules.tcl
read_db $::env(HANDOFF_LAYOUT)
set ::clock_tree_built 1
set handoff $build/handoff
file mkdir $handoff

# Extract at this corner's RC
# The extraction reaches the timer only through the written file, so the
# timing view is annotated with exactly the parasitics that are delivered.
set spef $handoff/itt_[dict get {slow max typ nom fast min} $corner].spef
extract_parasitics -ext_model_file [corner_rules $corner]
write_spef $spef
read_spef $spef

# Read the functional constraints on the extracted layout
# Sign-off also reads its constraints after extraction, and the port budgets
# take their reference register from the clock arrivals at that point. A load
# that is set after the parasitics is timed wrongly until they are read again.
read_mode func
set_propagated_clock [all_clocks]
read_spef $spef

# Write the timing view
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name itt_$corner $handoff/itt_$corner.lib
puts "Wrote the $corner timing view"
if {$corner ne "slow"} {
  exit
}

# Write the abstract, netlist and functional constraints once
write_abstract_lef -bloat_occupied_layers $handoff/itt.lef
write_verilog $handoff/itt.v
write_sdc $handoff/itt_func.sdc

# Write the shift constraints
# The first set_mode takes the place of the default mode and deletes the
# functional constraints, so the shift mode is written alone.
set_mode shift
read_mode shift
set_propagated_clock [all_clocks]
write_sdc $handoff/itt_shift.sdc
puts "Wrote the abstract, netlist and constraints of both modes"
