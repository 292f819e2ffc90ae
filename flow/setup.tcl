# Views and common settings

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
# The kit's extraction rules, which sign-off reads as well
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach settings [lsort [glob [file dirname [info script]]/settings/*.tcl]] {
  source $settings
}
# A level with an outline of its own sets it in a file of its own, read last
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  foreach settings $::env(LEVEL_SETTINGS) {
    source $settings
  }
}
set_thread_count $::env(THREADS)

# Find a view
# Every view is the kit's current release, as sign-off reads it: the cells'
# Liberty at each corner, the technology and cell LEF, and each SRAM's views.
# The flow platform's copies are older and are not read.
proc find_view {kind name} {
  foreach folder [list $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "No view $name"
}

# A level may hold its trajectory entries in another single-port macro
if {![info exists trajectory_macro_master]} {
  set trajectory_macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_masters [list RM_IHPSG13_2P_512x32_c2_bm_bist $trajectory_macro_master]
set tech_lef [find_view lef sg13g2_tech.lef]
set cell_lef [find_view lef sg13g2_stdcell.lef]
set macro_lefs [lmap master $macro_masters { find_view lef $master.lef }]
set slow_libs [list [find_view lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach master $macro_masters {
  lappend slow_libs [find_view lib ${master}_slow_1p08V_125C.lib]
}
set fast_libs [list [find_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $macro_masters {
  lappend fast_libs [find_view lib ${master}_fast_1p32V_m55C.lib]
}
set typ_libs [list [find_view lib sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach master $macro_masters {
  lappend typ_libs [find_view lib ${master}_typ_1p20V_25C.lib]
}

# Read the slow corner, and the fast one where a stage asks for it
if {![info exists corners]} {
  set corners slow
}
if {$corners eq "slow"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the previous stage
proc open_stage {name} {
  read_db $::build/$name.odb
}

# Save this stage
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "Saved $name"
}

# Read the constraints of one mode with wire values
# Clock wires are estimated on Metal4 and Metal5, where the router puts the
# long clock nets. The platform's clock values have about three times their
# resistance, which left the wire-driven branches of the tree up to 100 ps
# early once routed. Vias take the kit's resistance, as in sign-off, since the
# platform's script gives them a tenth of it.
proc read_mode {mode} {
  read_sdc $::env(SDC_[string toupper $mode])
  source $::platform/setRC.tcl
  set_wire_rc -clock -layers $::clock_wire_layers
  dict for {layer ohms} $::via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  set_routing_layers -signal $::signal_layers
}

# Keep room beside the cells that the late changes touch
proc pad_late_change_cells {} {
  set cells {}
  foreach pattern $::density_watch {
    lappend cells {*}[get_cells $pattern]
  }
  set_placement_padding -instances $cells -left $::late_change_padding -right $::late_change_padding
  puts "Padded [llength $cells] cells of the update lanes and the turn logic"
}

# Clock arrival at a pin, midway between early and late
proc arrival {pin {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "No clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}
