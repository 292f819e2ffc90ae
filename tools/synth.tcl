# Synthesis of the tracker

lassign $argv netlist reports sdc
set rtl [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Find a view of the kit's current release, as the layout and sign-off read it
proc find_view {kind name} {
  foreach folder [list $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "No view $name"
}

# Read the slow corner, cells first and macros last
# A level with other SRAMs names its macros in SYNTH_MACROS.
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
read_liberty [find_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [find_view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [find_view lef sg13g2_tech.lef]
read_lef -library [find_view lef sg13g2_stdcell.lef]

# Bar the kit's unused cells
# The scan-enabled clock gate stays free, since the clock gate wrapper
# instantiates it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers as written
# Registers that are constant or equal from reset on are not joined, so that
# the register-level checks can follow every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Aim below the period at a level that keeps its setup margin from the start
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# Keep each lane's update adder as its own instance for the rounding change
set_keep_hierarchy itt_lane_update

# Read the design and its constraints
read_rtl -top itt -ignore_assertions {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Keep every clock gate, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
set_dont_touch $clock_gates
puts "Keeping [llength $clock_gates] clock gates"

# Build
synthesize
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
