# Power estimate of a stage on the workload's activity
# The activity comes from the bench's workload run on the RTL, flattened to a
# table by scripts/power/saif_table.py. Register outputs, the pins of the
# SRAMs and clock gates, and the ports take it by name; the clock pins below
# each gate take the gate's output activity; the rest is propagated through
# the logic. Wires are estimated from the placement, or from global routing
# where the stage has it, at the typical corner that sign-off reads power at.

set corners typ
source [file dirname [info script]]/setup.tcl
set stage $::env(POWER_STAGE)
open_stage $stage
read_mode func
set_propagated_clock [all_clocks]
if {[string match {1[0-2]_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the activity table
set activity [dict create]
set handle [open $::env(POWER_TABLE)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "#"} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
  }
}
close $handle

proc annotate {pin name} {
  if {![dict exists $::activity $name]} {
    return 0
  }
  lassign [dict get $::activity $name] density duty
  set_power_activity -pins $pin -density $density -duty $duty
  return 1
}

# Ports
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr ports
  }
}

# Registers by name, and every pin of the SRAMs and clock gates
set block [ord::get_db_block]
set registers 0
set missing 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master]} {
    set rtl [string map {\\ ""} [regsub {\$_[A-Z0-9_]+$} $name ""]]
    if {[annotate [get_pins $name/Q] $rtl]} {
      incr registers
    } else {
      incr missing
    }
  } elseif {[$inst isBlock] || $master eq "sg13g2_slgcp_1"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        annotate [get_pins $name/[[$iterm getMTerm] getName]] [string map {\\ ""} $name].[[$iterm getMTerm] getName]
      }
    }
    if {$master eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
}
# Nets that keep an RTL name, at their driver
set nets 0
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $activity $name] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdf* $master] && ![$inst isBlock] && $master ne "sg13g2_slgcp_1"} {
          incr nets [annotate [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $name]
        }
      }
    }
  }
}
puts "Activity from the workload: $nets named nets, $ports input ports, $registers registers, [llength $gates] clock gates; $missing registers not found"

# Carry each gate's output activity down its branch of the tree
proc branch {iterm density duty} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set_power_activity -pins [get_pins [$inst getName]/[[$load getMTerm] getName]] -density $density -duty $duty
    incr count
    if {[[$inst getMaster] getName] in $::clock_tree_cells} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set_power_activity -pins [get_pins [$inst getName]/[[$out getMTerm] getName]] -density $density -duty $duty
          incr count [branch $out $density $duty]
        }
      }
    }
  }
  return $count
}
set clock_tree_cells [lmap cell [get_lib_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}] { get_name $cell }]
set gated_pins 0
foreach inst $gates {
  set name [string map {\\ ""} [$inst getName]].GCLK
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    incr gated_pins [branch [$inst findITerm GCLK] $density $duty]
  }
}
puts "Gated clock pins annotated: $gated_pins"
report_activity_annotation
report_power
if {[info exists ::env(POWER_INSTANCES)]} {
  report_power -instances [get_cells *] -format json > $::env(POWER_INSTANCES)
}
