# Floorplan that breaks every target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1687500 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4950 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 1641060 FS DO 4950 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_datapath.u_bg.u_ram0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 40000 40000 ) E + HALO 40000 40000 40000 40000 ;
    - u_datapath.u_bg.u_ram1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 900000 60000 ) N ;
    - u_tracker.u_store.g_ram\[0\].u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 900000 1400000 ) N + HALO 40000 40000 40000 40000 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 800000 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 1220000 800000 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 1240000 800000 ) N ;
    - flop_3 sg13g2_dfrbpq_1 + PLACED ( 1260000 800000 ) N ;
    - repeat_0 sg13g2_buf_2 + PLACED ( 1205000 800000 ) N ;
    - repeat_1 sg13g2_inv_1 + PLACED ( 1210000 800000 ) N ;
    - repeat_2 sg13g2_inv_4 + PLACED ( 1215000 800000 ) N ;
    - flip_0 sg13g2_inv_1 + PLACED ( 1245000 800000 ) N ;
    - spare_c01_01_nand2_1 sg13g2_nand2_1 + PLACED ( 100000 100000 ) N ;
    - spare_c01_02_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 102000 100000 ) N ;
    - spare_c01_tie_1 sg13g2_tielo + PLACED ( 120000 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - fe_button[0] + NET fe_button[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 1200000 0 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 1202660 0 ) N ;
    - tim_turn + NET tim_turn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -130 0 ) ( 130 520 ) + PLACED ( 1200000 1687500 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -130 ) ( 520 130 ) + PLACED ( 0 800000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -130 ) ( 520 130 ) + PLACED ( 0 802660 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -130 ) ( 520 130 ) + PLACED ( 0 805320 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -130 ) ( 520 130 ) + PLACED ( 0 807980 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -100000 ) ( 1100 100000 ) + FIXED ( 600000 800000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 1000000 0 ) ( 1000000 1687500 )
      + USE POWER ;
END SPECIALNETS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 Q ) ( repeat_0 A ) + USE SIGNAL ;
    - chain_0_2 ( repeat_0 X ) ( repeat_1 A ) + USE SIGNAL ;
    - chain_0_3 ( repeat_1 Y ) ( repeat_2 A ) + USE SIGNAL ;
    - chain_0_4 ( repeat_2 Y ) ( flop_1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( flop_1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_2 SCD ) + USE SIGNAL ;
    - chain_1_1 ( flop_2 Q ) ( flip_0 A ) + USE SIGNAL ;
    - scan_out[1] ( flip_0 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_c01_tie_1_net ( spare_c01_tie_1 L_LO ) ( spare_c01_01_nand2_1 A ) ( spare_c01_02_sdfrbpq_1 CLK ) + USE SIGNAL ;
    - spare_used ( spare_c01_01_nand2_1 Y ) ( flop_2 D ) + USE SIGNAL ;
END NETS
END DESIGN
