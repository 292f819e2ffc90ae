# Clock tree with a detour and no SRAM tap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 11 ;
    - root sg13g2_buf_8 + PLACED ( 20160 22680 ) N ;
    - near_0 sg13g2_dfrbpq_1 + PLACED ( 30240 22680 ) N ;
    - near_1 sg13g2_dfrbpq_1 + PLACED ( 30240 26460 ) FS ;
    - near_2 sg13g2_dfrbpq_1 + PLACED ( 30240 30240 ) N ;
    - detour_0 sg13g2_buf_1 + PLACED ( 100320 100800 ) N ;
    - detour_1 sg13g2_buf_1 + PLACED ( 200160 200340 ) N ;
    - detour_2 sg13g2_buf_1 + PLACED ( 300000 300300 ) N ;
    - detour_3 sg13g2_buf_1 + PLACED ( 360000 360360 ) N ;
    - far sg13g2_dfrbpq_1 + PLACED ( 370080 370440 ) N ;
    - bus_0 sg13g2_dfrbpq_1 + PLACED ( 20160 200340 ) N ;
    - bus_1 sg13g2_dfrbpq_1 + PLACED ( 380160 20160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( 0 -130 ) ( 520 130 ) + PLACED ( 0 22680 ) E ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( 0 -130 ) ( 520 130 ) + PLACED ( 0 200340 ) E ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK ;
    - core_leaf ( root X ) ( near_0 CLK ) ( near_1 CLK ) ( near_2 CLK ) ( detour_0 A ) + USE CLOCK ;
    - detour_net_0 ( detour_0 X ) ( detour_1 A ) + USE CLOCK ;
    - detour_net_1 ( detour_1 X ) ( detour_2 A ) + USE CLOCK ;
    - detour_net_2 ( detour_2 X ) ( detour_3 A ) + USE CLOCK ;
    - detour_net_3 ( detour_3 X ) ( far CLK ) + USE CLOCK ;
    - axi_clk ( PIN axi_clk ) ( bus_0 CLK ) ( bus_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
