# Floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers of synthesis
# Placement builds its own buffer trees, once it knows where the loads are.
set before [llength [$block getInsts]]
remove_buffers
puts "Removed [expr {$before - [llength [$block getInsts]]}] buffers of synthesis"

# Measure cells and macros
# Flops count at the area of their scan twins, which replace them next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# Size the core
# Heights are whole rows and widths whole sites. The outline was frozen with
# the RTL, so the rows and sites are those that the utilization gave then.
set site {}
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set rows $core_rows
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
# Vertical tracks follow the site width and horizontal ones a ninth of the row.
# TopMetal1 carries only the supply straps and takes the technology LEF's
# pitch and offset.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
set top_pitch [expr {double([$top_metal getPitch]) / [$block getDbUnitsPerMicron]}]
set top_offset [expr {double([$top_metal getOffset]) / [$block getDbUnitsPerMicron]}]
make_tracks TopMetal1 -x_offset $top_offset -x_pitch $top_pitch -y_offset $top_offset -y_pitch $top_pitch

# Find a macro by its instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro with its lower-left corner at x y of the core
# A side may take a wider halo than the usual one
proc place_in_core {inst x y orientation {west_halo 0} {east_halo 0}} {
  set site_x [expr {floor($x / $::site_width) * $::site_width}]
  set row_y [expr {floor($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$::core_margin_x + $site_x}] [expr {$::core_margin_y + $row_y}]]
  $inst setPlacementStatus FIRM
  set halo [expr {round($::macro_halo * $::dbu)}]
  set west [expr {max($halo, int(floor($west_halo * $::dbu)))}]
  set east [expr {max($halo, int(floor($east_halo * $::dbu)))}]
  odb::dbBox_create $inst $west $halo $east $halo
  set box [$inst getBBox]
  puts [format "Placed %s %s at %.2f %.2f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

set background {}
for {set m 0} {$m < 7} {incr m} {
  lappend background [find_macro [format $background_macro_pattern $m]]
}
set trajectory {}
for {set t 0} {$t < 3} {incr t} {
  lappend trajectory [find_macro [format $trajectory_macro_pattern $t]]
}
set background_width [expr {[[[lindex $background 0] getMaster] getWidth] / double($dbu)}]
set background_height [expr {[[[lindex $background 0] getMaster] getHeight] / double($dbu)}]
set trajectory_width [expr {[[[lindex $trajectory 0] getMaster] getWidth] / double($dbu)}]
set trajectory_height [expr {[[[lindex $trajectory 0] getMaster] getHeight] / double($dbu)}]
set east [expr {$core_width - $background_width}]

if {[info exists macro_plan]} {
  # Place each macro where the level's plan puts it
  # Each entry gives the store, the macro's index, its lower-left corner in
  # the core (x may be east, flush with the east edge, and y top, flush with
  # the north edge), its orientation and any wider halo to the west and
  # east.
  foreach entry $macro_plan {
    lassign $entry store index x y orientation west_halo east_halo
    set inst [lindex [set $store] $index]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$x eq "east"} {
      set x [expr {$core_width - $width}]
    }
    if {$y eq "top"} {
      set y [expr {$core_height - $height}]
    }
    place_in_core $inst $x $y $orientation [expr {$west_halo eq "" ? 0 : $west_halo}] [expr {$east_halo eq "" ? 0 : $east_halo}]
  }
} else {
  # Place the corner macros, pins north onto the band
  place_in_core [lindex $background 0] 0 0 MX
  place_in_core [lindex $background 4] $east 0 MX

  # Place the first row, pins south onto the band
  set middle [expr {($corridor_width + $background_width + $east) / 2 - $background_width / 2}]
  set west_gap_halo 0
  set east_gap_halo 0
  if {$cut_gap_rows} {
    # Let the halos meet across each gap, so that the buses there find no
    # rows, rails or supply vias
    set snap {value {expr {floor($value / $::site_width) * $::site_width}}}
    set west_gap_halo [expr {([apply $snap $middle] - [apply $snap $corridor_width] - $background_width) / 2}]
    set east_gap_halo [expr {([apply $snap $east] - [apply $snap $middle] - $background_width) / 2}]
  }
  place_in_core [lindex $background 1] $corridor_width $first_row_y R0 0 $west_gap_halo
  place_in_core [lindex $background 3] $east $first_row_y R0 $east_gap_halo 0
  place_in_core [lindex $background 2] $middle $first_row_y R0 $west_gap_halo $east_gap_halo

  # Place the second row, pins south into its channel
  set second_row_y [expr {$first_row_y + $background_height + $second_row_channel}]
  place_in_core [lindex $background 6] $corridor_width $second_row_y R0
  place_in_core [lindex $background 5] $east $second_row_y R0
  set north_row_y [expr {$core_height - $trajectory_height}]
  if {$north_row_layout eq "west"} {
    set middle [expr {($corridor_width + $background_width + $east) / 2 - $trajectory_width / 2}]
    place_in_core [lindex $trajectory 0] $middle $second_row_y R0

    # Place the north row, pins south into the channel to the west corridor
    place_in_core [lindex $trajectory 1] $corridor_width $north_row_y R0
    place_in_core [lindex $trajectory 2] [expr {$corridor_width + $trajectory_width + $north_row_gap}] $north_row_y R0
  } elseif {$north_row_layout eq "packed"} {
    # Place the three trajectory macros side by side in the middle of the north
    # row, so that most of their pins face the tracker below
    set middle [expr {($core_width - $trajectory_width) / 2}]
    set step [expr {$trajectory_width + $north_row_gap}]
    place_in_core [lindex $trajectory 0] $middle $north_row_y R0
    place_in_core [lindex $trajectory 1] [expr {$middle - $step}] $north_row_y R0
    place_in_core [lindex $trajectory 2] [expr {$middle + $step}] $north_row_y R0
  } else {
    # Place all three trajectory macros in the north row, pins south onto the
    # tracker, which then fills the middle of the second row
    place_in_core [lindex $trajectory 1] 0 $north_row_y R0
    place_in_core [lindex $trajectory 2] [expr {$core_width - $trajectory_width}] $north_row_y R0
    set middle [expr {($core_width - $trajectory_width) / 2}]
    place_in_core [lindex $trajectory 0] $middle $north_row_y R0
  }
}

# Cut the rows around the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove the rows beside the north row where a level leaves that strip empty
# Nothing connects there, so logic placed in it would only lengthen wires.
if {[info exists cut_north_strip] && $cut_north_strip} {
  set strip_y [expr {round(($core_margin_y + $north_row_y - $macro_halo) * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_y} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "Removed $removed rows beside the north row"
}

# Box of a macro with its halo, in um
proc halo_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
    expr {$value / double($::dbu) + $sign * $::macro_halo}
  }
}

# Keep logic out of the channel mouths
# These are the gaps of the first and second rows and the west corridor
# beside them, through which the buses of the upper rows reach the band.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
  puts [format "Soft blockage %.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2]
}
if {[info exists macro_plan]} {
  # A level with a plan of its own names its channels by the macros on
  # either side, each from the south macro's foot to the north macro's top,
  # and deeper by the mouth depth at both ends
  foreach {west east south north} $channel_mouths {
    lassign [halo_box [lindex [set [lindex $west 0]] [lindex $west 1]]] - - x1
    lassign [halo_box [lindex [set [lindex $east 0]] [lindex $east 1]]] x2
    lassign [halo_box [lindex [set [lindex $south 0]] [lindex $south 1]]] - y1
    lassign [halo_box [lindex [set [lindex $north 0]] [lindex $north 1]]] - - - y2
    soft_blockage $x1 [expr {$y1 + $macro_halo - $mouth_depth}] $x2 [expr {$y2 - $macro_halo + $mouth_depth}]
  }
  set mouths {}
} else {
  set mouths [list [lindex $background 1] [lindex $background 2] [lindex $background 2] [lindex $background 3]]
  if {$north_row_layout eq "west"} {
    lappend mouths [lindex $background 6] [lindex $trajectory 0] [lindex $trajectory 0] [lindex $background 5]
  }
}
foreach {west_macro east_macro} $mouths {
  lassign [halo_box $west_macro] - y1 x1 y2
  lassign [halo_box $east_macro] x2
  soft_blockage $x1 [expr {$y1 + $macro_halo - $mouth_depth}] $x2 [expr {$y2 - $macro_halo}]
}
if {$corridor_width > 0} {
  lassign [halo_box [lindex $background 1]] x2 y1
  lassign [halo_box [lindex $background 6]] - - - y2
  soft_blockage $core_margin_x [expr {$y1 + $macro_halo}] $x2 [expr {$y2 - $macro_halo}]
}

# Place a list of pins along an edge
# South pins go west to east from x, west pins south to north from y. Each
# pin lands on the nearest track of its layer.
proc place_pin_row {pins edge start pitch layer} {
  set position $start
  foreach pin $pins {
    if {$edge eq "south"} {
      set x [expr {round($position / $::track_pitch_x) * $::track_pitch_x}]
      place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
    } else {
      set y [expr {round($position / $::track_pitch_y) * $::track_pitch_y}]
      place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Name the bits of a bus from low to high
proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Order the south span
# Each bucket brings its four button buses and then its three residual buses.
set south_pins [list fe_valid]
for {set bucket 0} {$bucket < 3} {incr bucket} {
  lappend south_pins {*}[bus_bits fe_button [expr {64 * $bucket}] [expr {64 * $bucket + 63}]]
  lappend south_pins {*}[bus_bits fe_residual [expr {48 * $bucket}] [expr {48 * $bucket + 47}]]
}
lappend south_pins fe_residual_valid
set south_pitch [expr {$south_span / double([llength $south_pins])}]
# The span is centered on the south edge, unless a level puts its center
# elsewhere (south_span_center, in um from the core's west edge)
set south_center [expr {$die_width / 2}]
if {[info exists south_span_center]} {
  set south_center [expr {$core_margin_x + $south_span_center}]
}
set south_start [expr {$south_center - $south_pitch * ([llength $south_pins] - 1) / 2}]
place_pin_row $south_pins south $south_start $south_pitch $south_pin_layer
puts [format "Placed %d south pins at %.3f um from %.2f um" [llength $south_pins] $south_pitch $south_start]

# Order the west edge by group, south to north
# The address buses take as many bits as the netlist's ports have.
set address_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {s_axi_awaddr*}]]
set west_groups [list \
  {core_clk axi_clk core_rst_n axi_rst_n} \
  {tim_turn tim_trigger} \
  [concat [bus_bits s_axi_awaddr 0 [expr {$address_bits - 1}]] s_axi_awvalid s_axi_awready \
     [bus_bits s_axi_wdata 0 31] [bus_bits s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready \
     [bus_bits s_axi_bresp 0 1] s_axi_bvalid s_axi_bready \
     [bus_bits s_axi_araddr 0 [expr {$address_bits - 1}]] s_axi_arvalid s_axi_arready \
     [bus_bits s_axi_rdata 0 31] [bus_bits s_axi_rresp 0 1] s_axi_rvalid s_axi_rready] \
  [concat test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]]
# A level may start each group at a height of its own (west_groups_from_y,
# in um from the core's south edge; an empty entry follows the last group)
set position [expr {$core_margin_y + $west_pins_from_y}]
set group_heights [lrepeat [llength $west_groups] {}]
if {[info exists west_groups_from_y]} {
  set group_heights $west_groups_from_y
}
foreach group $west_groups height $group_heights {
  if {$height ne ""} {
    set position [expr {$core_margin_y + $height}]
  }
  set position [expr {[place_pin_row $group west $position $west_pin_pitch $west_pin_layer] + $west_group_gap}]
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports without a place: $unplaced"
}

report_design_area
save_stage 2_floorplan
