# Layout reading of the timing checks

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
    flush stdout
}

# Stop on a missing input
# A check that cannot read its layout fails instead of passing on nothing.
proc give_up {text} {
    verdict inputs 0 $text
    puts "0 passed, 1 failed"
    exit 1
}

# Read one corner alone
# A session with several corners mixes their latencies on generated and
# divided clocks, so each corner runs in its own. The SRAMs' fast view is at
# -55 C, the cells' at -40 C. The views are the kit's current release, as
# the flow and sign-off read them.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
proc find_view {kind name} {
    foreach folder [list $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    give_up "no view $name"
}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
# A level with SRAM types of its own names them, and each type's clock
# offset is then judged on its own
set by_type [expr {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""}]
if {$by_type} {
    set macros $::env(SRAM_MACROS)
}
read_lef [find_view lef sg13g2_tech.lef]
read_lef [find_view lef sg13g2_stdcell.lef]
read_liberty [find_view lib sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
    read_lef [find_view lef $macro.lef]
    read_liberty [find_view lib ${macro}_$macro_corner.lib]
}

# Read sign-off's netlist and parasitics, else the layout alone
# Sign-off's own figures come from its final netlist and its extraction at
# each corner, so a sign-off folder is measured on exactly those.
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : ""}]
if {$signoff_out ne ""} {
    set netlist $signoff_out/layout/final.v
    set spef $signoff_out/parasitics/$cell_corner.spef
    foreach file [list $netlist $spef] {
        if {![file readable $file]} { give_up "no $file in the sign-off folder" }
    }
    puts "Reading $netlist at the $corner corner"
    read_verilog $netlist
    link_design itt
} else {
    set def $::env(LAYOUT_DEF)
    if {![file readable $def]} { give_up "no layout $def" }
    puts "Reading $def at the $corner corner"
    read_def $def
}

# Read the constraints with the tree propagated
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Annotate the wires after the constraints
# The timer keeps each net's reduced model from the first timing on, so the
# parasitics are read after every load and driver of the constraints is set.
if {$signoff_out ne ""} {
    # Keep the timer's own divider for the netlist's names
    # Its escaped names hold slashes, which match the parasitics' names only
    # while the divider stays at its default.
    puts "Reading $spef"
    read_spef $spef
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed > 0} {
        # Extract with the kit's rules and via resistances
        # Sign-off scales the capacitance by corner. This fallback, for a
        # layout without a sign-off folder, keeps the nominal values.
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        if {![file readable $rules]} { give_up "no extraction rules $rules" }
        foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }

        # Annotate the timer through a SPEF file
        # The timer never sees an extraction left in the database, and times
        # the tree on pin loads alone, about 0.6 ns early at slow. A file
        # newer than the layout is taken from an earlier corner's session.
        set extracted $::env(EXTRACTED_SPEF)
        if {![file exists $extracted] || [file mtime $extracted] < [file mtime $def]} {
            puts "Extracting $routed routed nets with [file tail $rules]"
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rules
            write_spef $extracted
        }
        puts "Reading $extracted"
        read_spef $extracted
    } else {
        puts "No routed nets: estimating wires from the placement"
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
}
