# Hand-off read-back

set handoff $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typ fast}
set extractions {max nom min}
set modes {func shift}
set failures 0
set checks 0

proc verdict {view passed text} {
    incr ::checks
    if {$passed} {
        puts "PASS  $view: $text"
    } else {
        incr ::failures
        puts "FAIL  $view: $text"
    }
    flush stdout
}

# Find a view of the kit's current release, as the flow and sign-off read it
proc find_view {kind name} {
    foreach folder [list $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    error "no view $name"
}

# Run a read and return its problems
# The readers only warn about much that is wrong, so every warning and error
# that a read prints counts as a problem, as does a read that stops.
proc problems_of {script} {
    utl::redirectStringBegin
    set stopped [catch {uplevel 1 $script} message]
    set log [utl::redirectStringEnd]
    set problems [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|not found}]
    if {$stopped && [lsearch -regexp $problems ERROR] < 0} {
        lappend problems $message
    }
    return $problems
}

proc problem_text {problems} {
    set text "read problems: [llength $problems], first: [lindex $problems 0]"
    return [string range $text 0 300]
}

# Signal pins of the block, bus bits one by one
proc lef_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
    }
    return [lsort $pins]
}

proc liberty_pins {cell} {
    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        if {![$port is_bus]} {
            lappend pins [$port name]
            continue
        }
        set members [$port member_iterator]
        while {[$members has_next]} { lappend pins [[$members next] name] }
        $members finish
    }
    $ports finish
    return [lsort $pins]
}

proc pin_difference {found expected} {
    set missing [lmap pin $expected { expr {$pin in $found ? [continue] : $pin} }]
    set extra [lmap pin $found { expr {$pin in $expected ? [continue] : $pin} }]
    return "missing [llength $missing] ([lrange $missing 0 3]), extra [llength $extra] ([lrange $extra 0 3])"
}

# Report a missing file as a failure
proc present {view file} {
    if {[file isfile $file] && [file size $file] > 0} { return 1 }
    verdict $view 0 "$file is missing or empty"
    return 0
}

puts "Reading back $handoff"

# Abstract on the kit's technology
read_lef [find_view lef sg13g2_tech.lef]
set block_pins {}
if {[present lef $handoff/itt.lef]} {
    set problems [problems_of { read_lef $handoff/itt.lef }]
    set master [[ord::get_db] findMaster itt]
    if {[llength $problems]} {
        verdict lef 0 [problem_text $problems]
    } elseif {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        verdict lef 0 "no block itt"
    } else {
        set block_pins [lef_pins $master]
        verdict lef [llength $block_pins] "block itt with [llength $block_pins] signal pins"
    }
}

# Netlist on the kit's cells and SRAMs, those of the level where it names them
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""} {
    set macros $::env(SRAM_MACROS)
}
read_lef [find_view lef sg13g2_stdcell.lef]
read_liberty [find_view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
    read_lef [find_view lef $macro.lef]
    read_liberty [find_view lib ${macro}_typ_1p20V_25C.lib]
}
set linked 0
if {[present netlist $handoff/itt.v]} {
    set problems [problems_of {
        read_verilog $handoff/itt.v
        link_design itt
    }]
    set block [ord::get_db_block]
    if {[llength $problems]} {
        verdict netlist 0 [problem_text $problems]
    } elseif {$block eq "NULL" || [$block getName] ne "itt"} {
        verdict netlist 0 "no design itt was linked"
    } else {
        set linked 1
        set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
        set cells [llength [$block getInsts]]
        if {![llength $block_pins]} {
            verdict netlist 0 "no LEF pins to compare with"
        } elseif {$ports ne $block_pins} {
            verdict netlist 0 "ports differ from the LEF: [pin_difference $ports $block_pins]"
        } else {
            verdict netlist 1 "linked $cells cells, with the LEF's [llength $block_pins] pins as ports"
        }
    }
}

# Timing view of each corner
foreach corner $corners {
    set view liberty_$corner
    set file $handoff/itt_$corner.lib
    if {![present $view $file]} continue
    set problems [problems_of { read_liberty $file }]
    set library [sta::find_liberty itt_$corner]
    if {[llength $problems]} {
        verdict $view 0 [problem_text $problems]
    } elseif {$library eq "NULL" || [set cell [$library find_liberty_cell itt]] eq "NULL"} {
        verdict $view 0 "no cell itt in a library itt_$corner"
    } elseif {![llength $block_pins]} {
        verdict $view 0 "no LEF pins to compare with"
    } elseif {[liberty_pins $cell] ne $block_pins} {
        verdict $view 0 "pins differ from the LEF: [pin_difference [liberty_pins $cell] $block_pins]"
    } else {
        verdict $view 1 "cell itt with the LEF's [llength $block_pins] pins"
    }
}

# Parasitics of each extraction
# A driver without parasitics is accepted only where its net has no load,
# such as an unused SRAM output.
foreach extraction $extractions {
    set view spef_$extraction
    set file $handoff/itt_$extraction.spef
    if {![present $view $file]} continue
    if {!$linked} {
        verdict $view 0 "no linked netlist to read it onto"
        continue
    }
    set problems [problems_of { read_spef -name $extraction $file }]
    if {[llength $problems]} {
        verdict $view 0 [problem_text $problems]
        continue
    }
    utl::redirectStringBegin
    report_parasitic_annotation -name $extraction -report_unannotated
    set report [utl::redirectStringEnd]
    set loaded {}
    set idle 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
        set pin [get_pins -quiet $name]
        # An output that the netlist leaves open, such as a spare's, has no
        # net, and the query then answers NULL
        set net {}
        if {[llength $pin] && ([catch {set net [get_nets -quiet -of_objects $pin]}] || $net eq "NULL")} {
            set net {}
        }
        if {[llength $pin] && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
            incr idle
        } else {
            lappend loaded $name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || $unannotated != $idle + [llength $loaded]} {
        verdict $view 0 "the annotation report could not be read"
    } elseif {[llength $loaded]} {
        verdict $view 0 "[llength $loaded] drivers of loaded nets have no parasitics, first: [lindex $loaded 0]"
    } else {
        verdict $view 1 "every net found, drivers without parasitics all unloaded ($idle)"
    }
}

# Constraints of each mode
# Every query is wrapped to record one that matches nothing, since the timer
# only warns about it.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach mode $modes {
    set view sdc_$mode
    set file $handoff/itt_$mode.sdc
    if {![present $view $file]} continue
    if {!$linked} {
        verdict $view 0 "no linked netlist to apply it to"
        continue
    }
    set unmatched {}
    foreach query $queries {
        rename $query ::checked_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::checked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
            return $found
        }]
    }
    set_mode $mode
    set problems [problems_of { source $file }]
    foreach query $queries {
        rename $query {}
        rename ::checked_$query $query
    }
    set clocks [llength [all_clocks]]
    if {[llength $unmatched]} {
        verdict $view 0 "[llength $unmatched] queries match nothing, first: [string range [lindex $unmatched 0] 0 200]"
    } elseif {[llength $problems]} {
        verdict $view 0 [problem_text $problems]
    } elseif {!$clocks} {
        verdict $view 0 "no clock"
    } else {
        verdict $view 1 "applied with $clocks clocks and no unmatched object"
    }
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
