# Clock leaf and paths of a spare flop taken into use
#
# Reads sign-off's final netlist and its extraction at one corner in one
# mode, and reports the clock arrival of every sink of the given leaf net
# and, where the leaf clocks a spare flop, the worst setup and hold slack at
# each of that flop's inputs and after its output, the reset's recovery and
# removal included. It is a report for the record of a metal-only change,
# not a check of a limit; it stops with exit 1 when an input is missing or
# the leaf is not found, so that it never reports on nothing.

set corner $::env(CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set leaf_name $::env(LEAF_NET)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc give_up {text} {
    puts "ERROR spare_flop: $text"
    exit 1
}

# Read the views of the corner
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
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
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
read_spef $spef

# Port delays are taken against the routed tree's mean arrival, so the
# extraction is read first and the clocks are propagated as they are made
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Arrival of each sink of the leaf
set leaf [get_nets -quiet $leaf_name]
if {$leaf eq ""} {
    give_up "no net $leaf_name in $netlist"
}
set driver [get_pins -of_objects $leaf -filter "direction==output"]
proc arrival {pin} {
    # The report runs at the top level, so the pin goes there too
    set ::arrival_pin $pin
    with_output_to_variable ::arrival_text {report_arrival -digits 3 $::arrival_pin}
    if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text -> early late]} {
        give_up "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
puts [format "Leaf %s driven by %s: arrival %.3f ns at its driver's output (%s, %s)" $leaf_name \
    [get_full_name $driver] [lindex [arrival $driver] 1] $corner $::env(MODE)]
set flop ""
foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
    lassign [arrival $pin] early late
    puts [format "Sink %s: %.3f ns" [get_full_name $pin] $late]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell]} {
        set flop $cell
    }
}

# Worst paths into and out of a register
proc worst {what delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args]
    if {[llength $ends] == 0} {
        puts "$what: no constrained path"
        return
    }
    set end [lindex $ends 0]
    puts [format "%s: %s ns, from %s to %s" $what [sta::format_time [$end slack] 3] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Hold of the leaf's other sinks
proc cell_pins {cell names} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $names} {
            lappend found $pin
        }
    }
    return $found
}
foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne $flop} {
        worst "hold into [get_full_name $cell]" min -to [cell_pins $cell {D SCD}]
        worst "hold from [get_full_name $cell]" min -from $pin
    }
}
if {$flop eq ""} {
    puts "The leaf clocks no spare flop"
    exit 0
}

# Paths of the spare flop
foreach {delay check} {max setup min hold} {
    foreach pin {D SCD SCE} {
        worst "$check into $flop/$pin" $delay -to [get_pins $flop/$pin]
    }
    worst "$check from $flop/Q" $delay -from [get_pins $flop/CLK] -through [get_pins $flop/Q]
}
foreach {delay check} {max recovery min removal} {
    worst "$check at $flop/RESET_B" $delay -to [get_pins $flop/RESET_B]
}
