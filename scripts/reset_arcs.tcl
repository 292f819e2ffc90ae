# Core reset paths to the registers that take it

# Read the layout at one corner
source [file join [file dirname [info script]] read_layout.tcl]

# Follow the raw resets through the clears
# The timer ends a path at a clear pin unless its clear arcs are enabled.
# With them, the constraints' maximum delay from the raw resets also bounds
# the paths from core_rst_n through the synchronizers' clears to the
# registers that take its fall. Other paths through the clears of
# registers in reset are not bounded, and are not judged here. A bound
# given here replaces the constraints' own.
set sta_preset_clear_arcs_enabled 1
if {[info exists ::env(RESET_BOUND)] && $::env(RESET_BOUND) ne ""} {
    puts "Bounding the raw resets to $::env(RESET_BOUND) ns"
    set_max_delay -ignore_clock_latency $::env(RESET_BOUND) -from [get_ports {core_rst_n axi_rst_n}]
}

# Time the registers that take the fall of core_rst_n
# The readies and the lost transfer's register take the bus-domain copy at
# an axi_clk edge, within the bound. The core's registered copy takes the
# core domain's synchronizer output, which drives the core's reset tree, at
# a core_clk edge: it must do so within one core_clk cycle, so that the
# core takes the fall at the first or the second edge after it.
set period [get_property [get_clocks core_clk] period]
set bound [expr {[info exists ::env(RESET_BOUND)] && $::env(RESET_BOUND) ne "" ? $::env(RESET_BOUND) : $period / 2}]
set takers {}
foreach pattern {u_axi.s_axi_awready*/D u_axi.s_axi_wready*/D u_axi.s_axi_arready*/D u_axi.core_reset_seen*/D} {
    lappend takers [list [get_pins -quiet $pattern] $bound]
}
lappend takers [list [get_pins -quiet u_core_rst.in_reset*/D] [expr {$bound * 2}]]
foreach taker $takers {
    lassign $taker pin limit
    if {[llength $pin] != 1} {
        give_up "[llength $pin] pins where one register's data input was looked for"
    }
    set name [get_full_name $pin]
    set paths [find_timing_paths -from [get_ports core_rst_n] -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        verdict reset_path 0 "no timed path from core_rst_n to $name"
        continue
    }
    set path [lindex $paths 0]
    set arrival [sta::format_time [$path data_arrival_time] 3]
    set slack [expr {[get_property $path slack] + $limit - $bound}]
    verdict reset_path [expr {$slack >= 0}] \
        [format "core_rst_n reaches %s in %s ns, slack %.3f ns against %.3f ns" $name $arrival $slack $limit]
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
