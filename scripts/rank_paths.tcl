# Worst path of each rank

# Run in the static timer, one corner a session, on a sign-off folder's flat
# netlist and extraction of that corner:
#   RANK_OUT RANK_NETLIST RANK_SPEF RANK_SDC RANK_LIBS RANK_MACRO_NAMES RANK_ROOT
set out $env(RANK_OUT)
file mkdir $out
proc give_up {text} {
    puts "ERROR rank_paths: $text"
    exit 1
}

# Read libraries, netlist and parasitics
foreach lib $env(RANK_LIBS) {
    if {![file exists $lib]} { give_up "no Liberty $lib" }
    read_liberty $lib
}
read_verilog $env(RANK_NETLIST)
link_design itt
read_spef $env(RANK_SPEF)
report_parasitic_annotation > $out/annotation.rpt

# Constrain as sign-off does, with propagated clocks and 5% derates
# The port budgets of the constraints read each SRAM from the database's
# masters, which a session without a database lacks, so the masters that are
# blocks are named here instead.
set ::clock_tree_built 1
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
namespace eval ::ord {}
proc ::ord::get_db {} { return ::rank_db }
proc ::rank_db {method} { return [list ::rank_lib] }
proc ::rank_master {name method} { expr {$method eq "isBlock" ? 1 : $name} }
foreach name $env(RANK_MACRO_NAMES) { interp alias {} ::rank_master_$name {} ::rank_master $name }
proc ::rank_lib {method} { lmap name $::env(RANK_MACRO_NAMES) { string cat ::rank_master_ $name } }
cd $env(RANK_ROOT)
source $env(RANK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay

# Report the worst path of a group
set table [open $out/ranks.tsv w]
set paths [open $out/paths.rpt w]
proc worst {side label args} {
    global table paths
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        puts $table [join [list $side $label none - - -] \t]
        puts "$side $label: no path"
        return
    }
    set best ""
    foreach end $ends {
        if {$best eq "" || [get_property $end slack] < [get_property $best slack]} { set best $end }
    }
    set slack [format %.3f [get_property $best slack]]
    set start [get_full_name [get_property $best startpoint]]
    set finish [get_full_name [get_property $best endpoint]]
    set clocks "[get_name [get_property $best startpoint_clock]]>[get_name [get_property $best endpoint_clock]]"
    puts $table [join [list $side $label $slack $start $finish $clocks] \t]
    flush $table
    puts "$side $label: $slack $start -> $finish ($clocks)"
    puts $paths "==== $side $label"
    # The report runs at the global level, so its arguments go there
    set ::rank_side $side
    set ::rank_args $args
    with_output_to_variable text {
        report_checks -path_delay $::rank_side -group_path_count 1 {*}$::rank_args -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    puts $paths $text
    flush $paths
}
proc cells {args} { get_cells $args }
proc inputs {pattern} {
    set found {}
    foreach pin [get_pins $pattern] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regexp {/(A|B)_(BIST_)?CLK$} [get_full_name $pin]]} continue
        lappend found $pin
    }
    return $found
}

# Locate the macros and the trajectory read's capture
# The long-record level captures the read into read_data two cycles after
# the read, the others into the row register.
set background_macros [get_cells u_datapath.u_bg.u_ram*.u_macro]
set trajectory_macros [get_cells u_tracker.u_store.g_ram*.u_ram.u_macro]
if {![llength $background_macros] || ![llength $trajectory_macros]} { give_up "the SRAM instances were not found" }
set trajectory_capture [cells u_tracker.u_store.row_q*]
if {![llength $trajectory_capture]} { set trajectory_capture [cells u_tracker.u_store.read_data*] }
puts "macros: [llength $background_macros] background, [llength $trajectory_macros] trajectory"

# Ranks, reads, macro inputs and ports, late and early
foreach side {max min} {
    worst $side "R1 to R2, products" -from [cells *u_mul.amplitude_r1* *u_mul.coefficient_r1*] -to [cells *u_mul.corrected*]
    worst $side "R2 to R3, pair sums" -to [cells *.pair_ab_r3* *.pair_bc_r3* *.pair_cd_r3* *.pair_ad_r3*]
    worst $side "R3 to R4, sum and differences" -to [cells *.sum_r4* *.horizontal_r4* *.vertical_r4*]
    worst $side "R4 to R5, difference" -from [cells *.part_r4*] -to [cells *u_lane.difference_r5*]
    worst $side "R5 to R6, state" -from [cells u_datapath.shift* u_regs.k*] -to [cells *u_lane.state_r6*]
    worst $side "R5 to R6, residual" -from [cells *u_lane.difference_r5*] -to [cells *u_lane.residual_r6*]
    worst $side "R6 to R7" -from [cells *u_lane.residual_r6* *u_lane.state_r6*] -to [cells *.residual_r7*]
    worst $side "background read capture" -from $background_macros
    worst $side "trajectory read capture" -from $trajectory_macros -to $trajectory_capture
    worst $side "port A inputs" -to [inputs u_datapath.u_bg.u_ram*.u_macro/A_*]
    worst $side "port B inputs" -to [inputs u_datapath.u_bg.u_ram*.u_macro/B_*]
    worst $side "trajectory macro inputs" -to [inputs u_tracker.u_store.g_ram*.u_ram.u_macro/A_*]
    worst $side "register read data" -to [cells u_regs.ack_rdata*]
    worst $side "fe_button in" -from [get_ports fe_button*]
    worst $side "fe_valid in" -from [get_ports fe_valid]
    worst $side "tim_turn in" -from [get_ports tim_turn]
    worst $side "tim_trigger in" -from [get_ports tim_trigger]
    worst $side "fe_residual out" -to [get_ports fe_residual*]
    worst $side "s_axi in" -from [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
    worst $side "s_axi out" -to [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
    worst $side "whole design"
}
close $table
close $paths
puts "Wrote $out/ranks.tsv"
