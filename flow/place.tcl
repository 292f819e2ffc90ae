# Global placement

source [file dirname [info script]]/setup.tcl
open_stage 5_stitch
read_mode func

# Place for timing from the rough placement
pad_late_change_cells
global_placement -timing_driven -skip_initial_place -density $place_density

# Buffer long and wide nets
# The scan enable sits under case analysis in this mode, which would leave
# its thousands of loads on one net, so ports under case analysis are
# buffered too.
estimate_parasitics -placement
repair_design -case_ports

report_design_area
save_stage 6_place
write_verilog $build/6_place.v
