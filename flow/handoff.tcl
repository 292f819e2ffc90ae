# Hand-off views of one corner

set corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl
open_stage 12_final
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_spef $build/12_final.spef
set handoff $build/handoff

# Write the timing view
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name itt_$::env(CORNER) $handoff/itt_$::env(CORNER).lib

# Write the abstract, netlist and constraints once
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/itt.lef
  write_verilog $handoff/itt.v
  write_sdc $handoff/itt_func.sdc
}
