VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1300000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1285200 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_tmpl0.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 100080 20000 ) N ;
    - u_tmpl1.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 600000 300000 ) E ;
    - u_tmpl2.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 650000 350000 ) N ;
    - u_tmpl3.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1800000 100000 ) N ;
    - u_corr0.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 800000 ) N ;
    - u_corr1.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1100000 ) N ;
    - u_corr2.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1200000 1100000 ) N ;
    - u_corr3.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1200000 800000 ) FS ;
    - u_lane3.in_word_reg sg13g2_dfrbpq_1 + PLACED ( 1900000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 500 )
        + PLACED ( 600000 0 ) N ;
    - lane1_clk + NET lane1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal1 ( -130 0 ) ( 130 500 )
        + PLACED ( 200000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 0 )
        + PLACED ( 1000000 1300000 ) S ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + FIXED ( 1000 650000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 1990080 11340 ) ;
END SPECIALNETS
NETS 1 ;
    - lane0_clk ( PIN lane0_clk ) ( u_lane3.in_word_reg CLK ) + USE CLOCK
      + ROUTED Metal1 ( 600000 1000 ) ( 1900000 1000 ) ;
END NETS
END DESIGN
