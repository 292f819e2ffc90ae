# Global placement

source [file dirname [info script]]/setup.tcl
open_stage 5_stitch
read_mode func

# Put the SRAMs' read registers at their data pins
# Where a level asks for it, each register that captures a port A data pin
# alone is moved just outside the macro's halo in front of that pin, so that
# the read data reaches it without a long wire. It is held there through
# global placement, and detailed placement then legalizes it.
set block [ord::get_db_block]
proc place_read_registers {} {
  set dbu [$::block getDbUnitsPerMicron]
  set distance [expr {round(($::macro_halo + 2) * $dbu)}]
  set count 0
  foreach macro [$::block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set register [[lindex [lsearch -all -inline -not -exact [$net getITerms] $iterm] 0] getInst]
      if {![[$register getMaster] isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $distance - [[$register getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $distance}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      $register setPlacementStatus FIRM
      lappend ::read_registers $register
      incr count
    }
  }
  puts "Placed $count read registers at their SRAM pins"
}
set read_registers {}
if {$read_registers_at_pins} {
  place_read_registers
}

# Place for timing and clock power from the rough placement
source $::env(PNR_HOOKS)
pad_late_change_cells
price_clock_power $clock_power_weight
global_placement -timing_driven -skip_initial_place -density $place_density
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# Drop the regions of the first placement once their groups are placed
# They guide global placement alone. Legalization would keep the tree's and
# the repairs' new buffers, which belong to no group, out of them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports that meet logic
# Every port that switches sees one buffer between it and the logic, so that
# its timing and load do not depend on the cells behind it.
proc port_nets {} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk axi_clk}} {
      lappend nets $net
    }
  }
  return $nets
}
proc buffer_ports_at_logic {} {
  set count 0
  foreach net [port_nets] {
    set logic 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      incr ::port_buffer_count
      incr count
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name port_buffer_$::port_buffer_count -net_name port_net_$::port_buffer_count
    }
  }
  puts "Buffered $count ports"
}
set port_buffer_count 0
buffer_ports_at_logic

# Buffer long and wide nets
# The scan enable sits under case analysis in this mode, which would leave
# its thousands of loads on one net, so ports under case analysis are
# buffered too.
estimate_parasitics -placement
repair_design -case_ports

# Keep the port buffers through later repairs
# Repairs may remove a buffer at a port, so the ports are checked again and
# their buffers kept from here on. Kept earlier, they change how the repair
# above shares the tie cells.
buffer_ports_at_logic
set port_buffers {}
foreach net [port_nets] {
  foreach iterm [$net getITerms] {
    lappend port_buffers [[$iterm getInst] getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Kept [llength $port_buffers] port buffers"

report_design_area
save_stage 6_place
write_verilog $build/6_place.v
