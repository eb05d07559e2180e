VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1300000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1285200 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
    - u_tmpl0.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 100080 20000 ) N ;
    - u_tmpl1.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 600000 300000 ) E ;
    - u_tmpl2.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 650000 350000 ) N ;
    - u_tmpl3.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1800000 100000 ) N ;
    - u_corr0.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 800000 ) N ;
    - u_corr1.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1100000 ) N ;
    - u_corr2.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1200000 1100000 ) N ;
    - u_corr3.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1200000 800000 ) FS ;
    - u_lane3.in_word_reg sg13g2_dfrbpq_1 + PLACED ( 1900000 50000 ) N ;
    - pinbuf_psel sg13g2_buf_1 + FIXED ( 998080 1200000 ) N ;
    - pinbuf_penable sg13g2_buf_1 + FIXED ( 1018080 1290000 ) FS ;
    - _30_ sg13g2_nand2_1 + PLACED ( 1038080 1280000 ) N ;
    - _31_ sg13g2_nand2_1 + PLACED ( 1010000 1270000 ) N ;
    - tie_lo_0 sg13g2_tielo + FIXED ( 420000 650000 ) N ;
    - _40_ sg13g2_nand2_1 + PLACED ( 400000 660000 ) N ;
    - _41_ sg13g2_nand2_1 + PLACED ( 402400 660000 ) N ;
    - _42_ sg13g2_nand2_1 + PLACED ( 404800 660000 ) N ;
    - _43_ sg13g2_nand2_1 + PLACED ( 407200 660000 ) N ;
    - _44_ sg13g2_nand2_1 + PLACED ( 409600 660000 ) N ;
    - tie_hi_0 sg13g2_tiehi + FIXED ( 440000 650000 ) N ;
    - _45_ sg13g2_inv_1 + PLACED ( 540000 650000 ) N ;
    - _46_ sg13g2_inv_1 + PLACED ( 1500000 1000000 ) N ;
    - scan_in_buffer_3 sg13g2_buf_2 + PLACED ( 430000 420000 ) N ;
    - u_lane0.chain_reg sg13g2_sdfrbpq_1 + PLACED ( 400000 420000 ) N ;
    - spare_g00_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 440000 400000 ) N ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 453600 400000 ) N ;
    - spare_g00_inv_1_0 sg13g2_inv_1 + FIXED ( 595000 400000 ) N ;
    - tie_spare_g00_0 sg13g2_tielo + FIXED ( 456000 400000 ) N ;
    - spare_g01_nor2_1_0 sg13g2_nor2_1 + FIXED ( 1900000 20000 ) N ;
    - tie_spare_g01_0 sg13g2_tielo + FIXED ( 1880000 20000 ) N ;
END COMPONENTS
PINS 7 ;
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
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000000 1299640 ) N ;
    - penable + NET penable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1020000 1299640 ) N ;
    - prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1040000 1299640 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + FIXED ( 1000 650000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 1990080 11340 ) ;
END SPECIALNETS
NETS 10 ;
    - lane0_clk ( PIN lane0_clk ) ( u_lane3.in_word_reg CLK ) + USE CLOCK
      + ROUTED Metal1 ( 600000 1000 ) ( 1900000 1000 ) ;
    - psel ( PIN psel ) ( pinbuf_psel A ) + USE SIGNAL ;
    - penable ( PIN penable ) ( pinbuf_penable A ) ( _31_ A ) + USE SIGNAL ;
    - prdata[0] ( PIN prdata[0] ) ( _30_ Y ) + USE SIGNAL ;
    - spare_g00_result ( spare_g00_nand2_1_0 Y ) ( _31_ B ) + USE SIGNAL ;
    - tie_lo_0 ( tie_lo_0 L_LO ) ( _40_ A ) ( _40_ B ) ( _41_ A ) ( _41_ B ) ( _42_ A ) ( _42_ B ) ( _43_ A ) ( _43_ B )
      ( _44_ A ) + USE SIGNAL ;
    - tie_hi_0 ( tie_hi_0 L_HI ) ( _45_ A ) + USE SIGNAL ;
    - scan_in_net_3 ( scan_in_buffer_3 X ) ( u_lane0.chain_reg SCD ) ( spare_g00_dfrbpq_1_0 D ) + USE SIGNAL ;
    - spare_g00_low ( tie_spare_g00_0 L_LO ) ( spare_g00_dfrbpq_1_0 CLK ) ( spare_g00_dfrbpq_1_0 RESET_B )
      ( spare_g00_nand2_1_0 A ) ( spare_g00_nand2_1_0 B ) ( spare_g00_inv_1_0 A ) + USE SIGNAL ;
    - spare_g01_low ( tie_spare_g01_0 L_LO ) ( spare_g01_nor2_1_0 A ) ( spare_g01_nor2_1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
