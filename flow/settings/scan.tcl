# Scan settings

set scan_chain_count 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Chain order
# Serpentine strips of eight rows. A chain never ends on the first stage of a
# reset synchronizer.
set scan_strip_height 30.24
set scan_end_excluded {*_rst*.stage1*}
# Where set, a chain also ends only on a flop whose data input comes from
# flops with a working reset, ties and the ports held in functional mode
set scan_end_known 0
set scan_end_known_ports {core_rst_n axi_rst_n test_mode scan_en}
set scan_end_cone_limit 2000

# Cells that tie the reset of a flop that has none
set tie_cells {sg13g2_tiehi sg13g2_tielo}
