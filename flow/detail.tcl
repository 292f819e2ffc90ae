# Detailed placement

source [file dirname [info script]]/setup.tcl
open_stage 6_spares
read_mode func

# Legalize
pad_late_change_cells
detailed_placement

# Measure the density where the late changes go
# Cell area and row area are shared out over square bins by overlap. Bins
# that hold part of a cell of the update lanes or the turn logic are judged,
# unless rows cover less than half of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$density_bin * $dbu}]
proc add_by_overlap {name box} {
  upvar $name bins
  set xmin [$box xMin]
  set ymin [$box yMin]
  set xmax [$box xMax]
  set ymax [$box yMax]
  set keys {}
  for {set x [expr {$xmin / $::bin}]} {$x * $::bin < $xmax} {incr x} {
    for {set y [expr {$ymin / $::bin}]} {$y * $::bin < $ymax} {incr y} {
      set width [expr {min($xmax, ($x + 1) * $::bin) - max($xmin, $x * $::bin)}]
      set height [expr {min($ymax, ($y + 1) * $::bin) - max($ymin, $y * $::bin)}]
      dict incr bins [list $x $y] [expr {$width * $height}]
      lappend keys [list $x $y]
    }
  }
  return $keys
}
proc dense_bins {} {
  global block bin density_watch density_limit
  set cell_area [dict create]
  set watched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set keys [add_by_overlap cell_area [$inst getBBox]]
    foreach pattern $density_watch {
      if {[string match $pattern [$inst getName]]} {
        foreach key $keys {
          dict set watched $key 1
        }
      }
    }
  }
  set row_area [dict create]
  foreach row [$block getRows] {
    add_by_overlap row_area [$row getBBox]
  }
  set worst 0.0
  set dense {}
  set judged 0
  foreach key [dict keys $watched] {
    if {![dict exists $row_area $key] || [dict get $row_area $key] < $bin * $bin / 2} {
      continue
    }
    incr judged
    set density [expr {double([dict get $cell_area $key]) / [dict get $row_area $key]}]
    set worst [expr {max($worst, $density)}]
    if {$density > $density_limit} {
      lappend dense $key
    }
  }
  puts [format "Density near the update lanes and turn logic: worst %.1f%%, %d of %d bins over %.0f%%" \
    [expr {100 * $worst}] [llength $dense] $judged [expr {100 * $density_limit}]]
  return $dense
}

# Spread the bins that stand over the limit
# Registers that the placement lines up for their clock can crowd a bin
# beside the update lanes or the turn logic. The cells of such a bin get a
# free site on each side and are legalized again, for a few rounds.
set dense [dense_bins]
for {set round 1} {$round <= $density_rounds && [llength $dense] > 0} {incr round} {
  set crowded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set late 0
    foreach pattern $density_watch {
      if {[string match $pattern [$inst getName]]} {
        set late 1
      }
    }
    lassign [$inst getLocation] x y
    if {$late} {
      continue
    }
    if {[list [expr {$x / $bin}] [expr {$y / $bin}]] in $dense} {
      lappend crowded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $crowded] -left $round -right $round
  detailed_placement
  puts "Round $round: [llength $crowded] cells of [llength $dense] bins spread"
  set dense [dense_bins]
}

# Improve and check
optimize_mirroring
check_placement -verbose
if {[llength $dense] > 0} {
  error "The update lanes or the turn logic are placed denser than [expr {100 * $density_limit}]%"
}

# Count the loads of the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable getITerms]] pins from its port"

report_design_area
save_stage 7_detail
