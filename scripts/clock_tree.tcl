# Clock tree figures

set def $::env(LAYOUT_DEF)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set skew_limit 0.150
set match_limit 0.150
set sram_offset {0.75 1.25}
set failures 0
set checks 0

proc verdict {name passed text} {
    incr ::checks
    if {$passed} {
        puts "PASS  $name ($::corner): $text"
    } else {
        incr ::failures
        puts "FAIL  $name ($::corner): $text"
    }
}

# Read one corner alone
# A session with several corners mixes their latencies on generated and
# divided clocks, so each corner runs in its own.
# The SRAMs' fast view is at -55 C, the cells' at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
puts "Reading $def at the $corner corner"
read_def $def
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Extract routed wires, else estimate from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed > 0} {
    puts "Extracting $routed routed nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    puts "No routed nets: estimating wires from the placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Collect the clock arrival at every sink
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && abs($arrival) < 1e6} {
            lappend values [list $arrival [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $values]
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
    return [expr {[llength $values] ? $sum / [llength $values] : 0.0}]
}

proc spread {values} {
    return [expr {[lindex $values end 0] - [lindex $values 0 0]}]
}

# Registers of each tree, clock gates and SRAMs apart
set figures {}
foreach clock {core_clk axi_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} continue
        if {[string match RM_IHPSG13* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    set values [arrivals $pins]
    if {![llength $values]} {
        verdict ${clock}_tree 0 "no register clock pin has an arrival"
        continue
    }
    dict set figures $clock [mean $values]
    set skew [spread $values]
    puts [format "  %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns" $clock [llength $values] \
        [lindex $values 0 0] [lindex $values end 0] [mean $values]]
    puts "    earliest [lindex $values 0 1], latest [lindex $values end 1]"
    verdict ${clock}_skew [expr {$skew <= $skew_limit}] [format "%.0f ps among registers (at most %.0f)" \
        [expr {$skew * 1000}] [expr {$skew_limit * 1000}]]
}

# Insertion match between the trees
if {[dict exists $figures core_clk] && [dict exists $figures axi_clk]} {
    set difference [expr {[dict get $figures axi_clk] - [dict get $figures core_clk]}]
    verdict insertion_match [expr {abs($difference) <= $match_limit}] [format \
        "axi_clk mean insertion %+.0f ps from core_clk's (within %.0f)" [expr {$difference * 1000}] [expr {$match_limit * 1000}]]
}

# SRAM clock pins ahead of the core registers
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input && name =~ *CLK"]
set values [arrivals $sram_pins]
if {![llength $values] || ![dict exists $figures core_clk]} {
    verdict sram_offset 0 "[llength $values] SRAM clock pins with an arrival"
} else {
    set early [expr {[dict get $figures core_clk] - [lindex $values end 0]}]
    set latest_early [expr {[dict get $figures core_clk] - [lindex $values 0 0]}]
    puts [format "  SRAM clocks: %d pins, insertion %.3f to %.3f ns" [llength $values] [lindex $values 0 0] [lindex $values end 0]]
    if {$corner eq "slow"} {
        set passed [expr {$early >= [lindex $sram_offset 0] && $latest_early <= [lindex $sram_offset 1]}]
        set wanted [format "%.2f to %.2f ns" {*}$sram_offset]
    } else {
        set passed [expr {$early > 0}]
        set wanted "early"
    }
    verdict sram_offset $passed [format "SRAM clocks %.3f to %.3f ns ahead of the core registers' mean (wanted %s)" \
        $early $latest_early $wanted]
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
