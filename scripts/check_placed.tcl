# Placed design checks

set def $::env(PLACED_DEF)
set sdc $::env(PLACED_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc verdict {name count text} {
    global failures
    if {$count > 0} {
        incr failures
        puts "FAIL  $name: $count $text"
    } else {
        puts "PASS  $name: 0 $text"
    }
}

# Read the views and the placed design
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
puts "Reading $def"
read_def $def

# Record every query of the constraints that finds nothing
# The timer only warns about a name that matches nothing, so each query is wrapped to count them.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
puts "Reading $sdc"
source $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::checked_$query $query
}
foreach line $unmatched { puts "  $line" }
verdict unmatched [llength $unmatched] "constraint queries match nothing"

# Find unconstrained endpoints and unclocked registers
# The spare flops' clock pins are tied low until a change puts a flop to
# use, so a clock pin of a spare on a tie cell's net is left out.
proc tied_spare_clock {object} {
    if {![string match spare_*/CLK $object]} {
        return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $object]]
    if {![llength $net]} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return 1
        }
    }
    return 0
}
set unconstrained 0
set tied_spares 0
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set objects {}
    foreach object [lrange $error 1 end] {
        if {[tied_spare_clock $object]} {
            incr tied_spares
        } else {
            lappend objects $object
        }
    }
    if {![llength $objects]} continue
    puts "  [lindex $error 0]"
    foreach object [lrange $objects 0 7] { puts "    $object" }
    incr unconstrained [llength $objects]
}
puts "  $tied_spares spare flop clock pins tied low, left out"
verdict unconstrained $unconstrained "endpoints or register clock pins have no timing constraint"

# Check each macro's place and orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "not fixed" }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend problems "turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set face [$other getBBox]
        if {[$box xMin] < [$face xMax] && [$face xMin] < [$box xMax] && [$box yMin] < [$face yMax] && [$face yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    if {[llength $problems]} {
        puts "  [$inst getName]: [join $problems {, }]"
        incr illegal
    }
}
if {[llength $macros] != 10} {
    puts "  [llength $macros] macros placed, 10 expected"
    incr illegal
}
verdict macros $illegal "macros are placed illegally"

# Check that every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$floating < 8} { puts "  [$inst getName]/[[$iterm getMTerm] getName]" }
            incr floating
        }
    }
}
verdict supplies $floating "supply pins are on no supply net"

puts "[expr {4 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
