# Spare cell settings

# Reach from any logic cell or flop to the nearest cluster, in um
# Derived in the specification, section Spare cells, from the period and the
# wire delay at the slow corner.
set spare_reach 360

# Cells of one cluster, with their count
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_nand3_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 2
}

# Clock port of the spare flops' clock pins, none to tie them low
set spare_flop_clock {}

# Pins held high, and pins tied per tie cell
set spare_high_pins {RESET_B}
set spare_tie_fanout 8

# Groups of logic that late changes touch, each with a cluster of its own
# Patterns match the names of the group's cells, with ? for a bracket.
set spare_groups {
  lane_0_0 {u_datapath.u_slice0.g_quantity?0?.u_lane.*}
  lane_0_1 {u_datapath.u_slice0.g_quantity?1?.u_lane.*}
  lane_0_2 {u_datapath.u_slice0.g_quantity?2?.u_lane.*}
  lane_1_0 {u_datapath.u_slice1.g_quantity?0?.u_lane.*}
  lane_1_1 {u_datapath.u_slice1.g_quantity?1?.u_lane.*}
  lane_1_2 {u_datapath.u_slice1.g_quantity?2?.u_lane.*}
  lane_2_0 {u_datapath.u_slice2.g_quantity?0?.u_lane.*}
  lane_2_1 {u_datapath.u_slice2.g_quantity?1?.u_lane.*}
  lane_2_2 {u_datapath.u_slice2.g_quantity?2?.u_lane.*}
  turn {u_turn.*}
  registers {u_regs.* u_axi.*}
}

# Tiles over the whole core, or over the rows alone
set spare_tiles_on_rows 0
