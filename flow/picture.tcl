# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  lef sg13g2_tech.lef
  lef sg13g2_stdcell.lef
  lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef
}
# A level with SRAM types of its own names them
if {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""} {
  set views [lrange $views 0 3]
  foreach macro $::env(SRAM_MACROS) {
    lappend views lef $macro.lef
  }
}
foreach {kind name} $views {
  foreach folder [list $kit/sg13g2_stdcell/$kind $kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      read_lef $folder/$name
      break
    }
  }
}
read_def $::env(DEF)

# Draw cells, macros and pins over the upper layers of the grid
set options {}
foreach {control value} {
  Rows/CoreSite false
  Tracks/Pref false
  Nets/Power false
  Nets/Ground false
  Layers/Metal1 false
  Layers/Metal2 false
  Layers/Metal3 false
  Layers/Metal4 false
  Misc/Labels false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 1.5 {*}$options $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
