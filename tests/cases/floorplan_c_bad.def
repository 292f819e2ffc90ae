# Compact derivative floorplan over its outline targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 1625000 ) ;
ROW ROW_0 CoreSite 30240 18900 N DO 5290 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 1602320 FS DO 5290 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_datapath.u_bg.u_ram0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 600000 80000 ) N + HALO 20000 20000 20000 20000 ;
    - u_datapath.u_bg.u_ram1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 1500000 500000 ) N + HALO 40000 40000 40000 40000 ;
    - u_tracker.u_store.g_ram\[0\].u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 900000 1300000 ) N + HALO 40000 40000 40000 40000 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 800000 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 1220000 800000 ) N ;
END COMPONENTS
END DESIGN
