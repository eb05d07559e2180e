VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 600000 ) ;
COMPONENTS 41 ;
    - u_tmpl0.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 100000 300000 ) FS ;
    - u_lane0.word_reg sg13g2_dfrbpq_1 + PLACED ( 420000 215460 ) N ;
    - u_lane1.word_reg sg13g2_dfrbpq_1 + PLACED ( 433440 215460 ) N ;
    - u_lane2.word_reg sg13g2_dfrbpq_1 + PLACED ( 446880 215460 ) N ;
    - u_lane3.word_reg sg13g2_dfrbpq_1 + PLACED ( 420000 219240 ) FS ;
    - u_core.state_reg sg13g2_dfrbpq_1 + PLACED ( 433440 219240 ) FS ;
    - u_apb.ready_reg sg13g2_dfrbpq_1 + PLACED ( 446880 219240 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 608160 578340 ) N ;
    - _20_ sg13g2_nor2_1 + PLACED ( 240000 147420 ) N ;
    - _21_ sg13g2_nor2_1 + PLACED ( 242400 147420 ) N ;
    - _22_ sg13g2_nor2_1 + PLACED ( 244800 147420 ) N ;
    - _23_ sg13g2_nor2_1 + PLACED ( 247200 147420 ) N ;
    - pinbuf_lane0_data_0 sg13g2_buf_1 + FIXED ( 78080 11340 ) N ;
    - pinbuf_slot_strobe sg13g2_buf_1 + FIXED ( 558080 11340 ) N ;
    - pinbuf_psel sg13g2_buf_1 + FIXED ( 598080 585900 ) FS ;
    - pinbuf_prdata_0 sg13g2_buf_1 + FIXED ( 618080 585900 ) FS ;
    - tie_lo_0 sg13g2_tielo + FIXED ( 298560 147420 ) N ;
    - tie_lo_1 sg13g2_tielo + FIXED ( 214320 506520 ) N ;
    - tie_hi_0 sg13g2_tiehi + FIXED ( 460320 215460 ) N ;
    - spare_g00_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 130080 147420 ) N ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 143520 147420 ) N ;
    - spare_g00_inv_1_0 sg13g2_inv_1 + FIXED ( 145920 147420 ) N ;
    - tie_spare_g00_0 sg13g2_tielo + FIXED ( 148320 147420 ) N ;
    - tie_spare_g00_1 sg13g2_tiehi + FIXED ( 150720 147420 ) N ;
    - spare_g01_nor2_1_0 sg13g2_nor2_1 + FIXED ( 510240 147420 ) N ;
    - spare_g01_a21o_1_0 sg13g2_a21o_1 + FIXED ( 512640 147420 ) N ;
    - spare_g01_buf_1_0 sg13g2_buf_1 + FIXED ( 516480 147420 ) N ;
    - tie_spare_g01_0 sg13g2_tielo + FIXED ( 518880 147420 ) N ;
    - spare_g02_mux2_1_0 sg13g2_mux2_1 + FIXED ( 140160 540540 ) N ;
    - spare_g02_xor2_1_0 sg13g2_xor2_1 + FIXED ( 145440 540540 ) N ;
    - tie_spare_g02_0 sg13g2_tielo + FIXED ( 149760 540540 ) N ;
    - spare_g03_nand2_1_0 sg13g2_nand2_1 + FIXED ( 595200 480060 ) N ;
    - spare_g03_inv_1_0 sg13g2_inv_1 + FIXED ( 597600 480060 ) N ;
    - spare_g03_nor2_1_0 sg13g2_nor2_1 + FIXED ( 599520 480060 ) N ;
    - tie_spare_g03_0 sg13g2_tielo + FIXED ( 601920 480060 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 700000 500000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 700960 500000 ) N ;
    - FILLER_0_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 701440 500000 ) N ;
    - FILLER_0_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10000 590000 ) N ;
    - FILLER_0_4 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10960 590000 ) N ;
    - FILLER_0_5 sg13g2_fill_2 + SOURCE DIST + PLACED ( 11920 590000 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + FIXED ( 1000 300000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + FIXED ( 1000 320000 ) N ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 360 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80000 360 ) N ;
    - lane1_clk + NET lane1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 200000 360 ) N ;
    - lane2_clk + NET lane2_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320000 360 ) N ;
    - lane3_clk + NET lane3_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 440000 360 ) N ;
    - slot_strobe + NET slot_strobe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 560000 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 799640 180000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 500000 599640 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 600000 599640 ) N ;
    - prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 620000 599640 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 640000 599640 ) N ;
END PINS
NETS 24 ;
    - lane0_clk ( PIN lane0_clk ) ( u_lane0.word_reg CLK ) + USE CLOCK ;
    - lane1_clk ( PIN lane1_clk ) ( u_lane1.word_reg CLK ) + USE CLOCK ;
    - lane2_clk ( PIN lane2_clk ) ( u_lane2.word_reg CLK ) + USE CLOCK ;
    - lane3_clk ( PIN lane3_clk ) ( u_lane3.word_reg CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( u_core.state_reg CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb.ready_reg CLK ) + USE CLOCK ;
    - lane0_data[0] ( PIN lane0_data[0] ) ( pinbuf_lane0_data_0 A ) + USE SIGNAL ;
    - lane0_data_buffered[0] ( pinbuf_lane0_data_0 X ) ( u_lane0.word_reg D ) + USE SIGNAL ;
    - lane0_word ( u_lane0.word_reg Q ) ( pinbuf_slot_strobe A ) + USE SIGNAL ;
    - slot_strobe ( PIN slot_strobe ) ( pinbuf_slot_strobe X ) + USE SIGNAL ;
    - psel ( PIN psel ) ( pinbuf_psel A ) + USE SIGNAL ;
    - psel_buffered ( pinbuf_psel X ) ( _10_ A ) + USE SIGNAL ;
    - ready ( u_apb.ready_reg Q ) ( _10_ B ) + USE SIGNAL ;
    - prdata_driven[0] ( _10_ Y ) ( pinbuf_prdata_0 A ) + USE SIGNAL ;
    - prdata[0] ( PIN prdata[0] ) ( pinbuf_prdata_0 X ) + USE SIGNAL ;
    - paddr[0] ( PIN paddr[0] ) + USE SIGNAL ;
    - tie_lo_0 ( tie_lo_0 L_LO ) ( _20_ A ) ( _20_ B ) ( _21_ A ) ( _21_ B ) ( _22_ A ) ( _22_ B )
      ( _23_ A ) ( _23_ B ) + USE SIGNAL ;
    - tie_lo_1 ( tie_lo_1 L_LO ) ( u_tmpl0.u_sram.u_macro A_BIST_EN ) + USE SIGNAL ;
    - tie_hi_0 ( tie_hi_0 L_HI ) ( u_lane0.word_reg RESET_B ) ( u_lane1.word_reg RESET_B ) ( u_lane2.word_reg RESET_B )
      ( u_lane3.word_reg RESET_B ) ( u_core.state_reg RESET_B ) ( u_apb.ready_reg RESET_B ) + USE SIGNAL ;
    - spare_g00_low ( tie_spare_g00_0 L_LO ) ( spare_g00_dfrbpq_1_0 CLK ) ( spare_g00_dfrbpq_1_0 D )
      ( spare_g00_nand2_1_0 A ) ( spare_g00_nand2_1_0 B ) ( spare_g00_inv_1_0 A ) + USE SIGNAL ;
    - spare_g00_high ( tie_spare_g00_1 L_HI ) ( spare_g00_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_low ( tie_spare_g01_0 L_LO ) ( spare_g01_nor2_1_0 A ) ( spare_g01_nor2_1_0 B ) ( spare_g01_a21o_1_0 A1 )
      ( spare_g01_a21o_1_0 A2 ) ( spare_g01_a21o_1_0 B1 ) ( spare_g01_buf_1_0 A ) + USE SIGNAL ;
    - spare_g02_low ( tie_spare_g02_0 L_LO ) ( spare_g02_mux2_1_0 A0 ) ( spare_g02_mux2_1_0 A1 ) ( spare_g02_mux2_1_0 S )
      ( spare_g02_xor2_1_0 A ) ( spare_g02_xor2_1_0 B ) + USE SIGNAL ;
    - spare_g03_low ( tie_spare_g03_0 L_LO ) ( spare_g03_nand2_1_0 A ) ( spare_g03_nand2_1_0 B ) ( spare_g03_inv_1_0 A )
      ( spare_g03_nor2_1_0 A ) ( spare_g03_nor2_1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
