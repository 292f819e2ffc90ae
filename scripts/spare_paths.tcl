# Timing of the paths through the spare gates that a change connected
#
# Reads sign-off's final netlist and its extraction at one corner, finds
# every spare gate whose output drives a cell input, and reports the worst
# setup path (slow corner) or hold path (fast corner) through those outputs.
# It is a report for the record of a metal-only change, not a check of a
# limit; it stops with exit 1 when an input is missing or no spare gate is
# connected, so that it never reports on nothing.

set corner $::env(CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc give_up {text} {
    puts "ERROR spare_paths: $text"
    exit 1
}

# The views of the corner, the kit's current release as the flow reads it
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
proc find_view {kind name} {
    foreach folder [list $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    give_up "no view $name"
}
read_lef [find_view lef sg13g2_tech.lef]
read_lef [find_view lef sg13g2_stdcell.lef]
read_liberty [find_view lib sg13g2_stdcell_$cell_corner.lib]
# A level with SRAM types of its own names them
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""} {
    set macros $::env(SRAM_MACROS)
}
foreach macro $macros {
    read_lef [find_view lef $macro.lef]
    read_liberty [find_view lib ${macro}_$macro_corner.lib]
}

set netlist $signoff_out/layout/final.v
set spef $signoff_out/parasitics/$cell_corner.spef
foreach file [list $netlist $spef $::env(LAYOUT_SDC)] {
    if {![file readable $file]} { give_up "no $file" }
}
read_verilog $netlist
link_design itt
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Outputs of the connected spare gates
set outputs {}
foreach cell [get_cells spare_c*] {
    # The ties of a cluster hold the spares' inputs
    if {[string match *_tie_* [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] > 0} {
            lappend outputs $pin
            puts "Connected spare output [get_full_name $pin] drives [llength $loads] input(s)"
        }
    }
}
if {[llength $outputs] == 0} {
    give_up "no spare gate drives a cell input in $netlist"
}

# Worst path through them at this corner
set delay [dict get {slow max fast min} $corner]
set ends [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1]
if {[llength $ends] == 0} {
    give_up "no constrained path runs through the connected spare outputs"
}
set end [lindex $ends 0]
set check [dict get {max setup min hold} $delay]
puts "Worst $check slack through the spares ($corner): [sta::format_time [$end slack] 3] ns into [get_full_name [$end pin]]"
report_checks -through $outputs -path_delay $delay -digits 3 -fields {cap slew}
