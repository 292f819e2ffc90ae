# Clock tree figures

set skew_limit 0.150
set match_limit 0.150
# SRAM clock window at the slow corner, the base's unless a level gives its own
# A level that names its SRAM types may give a window for each, as pairs of
# a type and its window.
set sram_offset {0.75 1.25}
if {[info exists ::env(SRAM_OFFSET)] && $::env(SRAM_OFFSET) ne ""} {
    set sram_offset $::env(SRAM_OFFSET)
}

# Read the layout at one corner
source [file join [file dirname [info script]] read_layout.tcl]

# Find the edge that clocks a sink
# A clock gate or divider passes the clock on from its clock pin, so it is
# no register of the tree and gets no edge.
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$edge to_pin]]} { set active ""; break }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Measure a sink's latency by clock
# The latency is taken midway between the early and the late arrival of the
# active edge, less the clock's own edge time, as sign-off counts it. The
# late arrival alone would carry the full late derate.
proc latencies {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        }
        $paths finish
    }
    return [dict map {clock values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9}
    }]
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
    return [expr {[llength $values] ? $sum / [llength $values] : 0.0}]
}

proc spread {values} {
    return [expr {[lindex $values end 0] - [lindex $values 0 0]}]
}

# Sort the sinks into registers, SRAMs and skipped clock cells
sta::worst_slack_cmd max
set registers {}
set sram_values {}
set skipped 0
foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set is_sram [expr {[get_property $instance ref_name] in $macros}]
    set edge [active_edge $pin]
    if {$edge eq ""} {
        if {!$is_sram} { incr skipped }
        if {!$is_sram} continue
        set edge rise
    }
    dict for {clock latency} [latencies $pin $edge] {
        if {$is_sram} {
            lappend sram_values [list $latency [get_full_name $pin] [get_property $instance ref_name]]
        } else {
            dict lappend registers $clock [list $latency [get_full_name $pin]]
        }
    }
}
puts "  $skipped clock gates and dividers left out"

# Skew and mean insertion of each tree
set figures {}
foreach clock {core_clk axi_clk} {
    if {![dict exists $registers $clock]} {
        verdict ${clock}_tree 0 "no register clock pin has an arrival"
        continue
    }
    set values [lsort -real -index 0 [dict get $registers $clock]]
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
} else {
    verdict insertion_match 0 "a tree has no register"
}

# SRAM clock pins ahead of the core registers
proc judge_sram_offset {name label values window} {
    global figures corner
    set values [lsort -real -index 0 $values]
    if {![llength $values] || ![dict exists $figures core_clk]} {
        verdict $name 0 "[llength $values] $label clock pins with an arrival"
        return
    }
    set early [expr {[dict get $figures core_clk] - [lindex $values end 0]}]
    set latest_early [expr {[dict get $figures core_clk] - [lindex $values 0 0]}]
    puts [format "  %s clocks: %d pins, insertion %.3f to %.3f ns" $label [llength $values] [lindex $values 0 0] [lindex $values end 0]]
    foreach value $values {
        puts [format "    %.3f ns %s" [lindex $value 0] [lindex $value 1]]
    }
    if {$corner eq "slow"} {
        set passed [expr {$early >= [lindex $window 0] && $latest_early <= [lindex $window 1]}]
        set wanted [format "%.2f to %.2f ns" {*}$window]
    } else {
        set passed [expr {$early > 0}]
        set wanted "early"
    }
    verdict $name $passed [format "%s clocks %.3f to %.3f ns ahead of the core registers' mean (wanted %s)" \
        $label $early $latest_early $wanted]
}
if {!$by_type} {
    judge_sram_offset sram_offset SRAM $sram_values $sram_offset
} else {
    foreach macro $macros {
        set window [expr {[dict exists $sram_offset $macro] ? [dict get $sram_offset $macro] : $sram_offset}]
        judge_sram_offset sram_offset/$macro $macro [lsearch -all -inline -exact -index 2 $sram_values $macro] $window
    }
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
