# written by tests/cases/check_floorplan_cases.py, not by hand
# the read sides u_ebr0 and u_ebr1 share the same two spare cells of each kind
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 1400000 ) ;
COMPONENTS 197 ;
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
    - u_ebr0.rd_bin\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 227040 895860 ) N ;
    - u_ebr0.rd_bin\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 240000 895860 ) N ;
    - u_ebr0.rd_bin\[2\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 227040 899640 ) N ;
    - u_ebr0.rd_bin\[3\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 240000 899640 ) N ;
    - u_ebr1.rd_bin\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 427200 895860 ) N ;
    - u_ebr1.rd_bin\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 440160 895860 ) N ;
    - u_ebr1.rd_bin\[2\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 427200 899640 ) N ;
    - u_ebr1.rd_bin\[3\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 440160 899640 ) N ;
    - spare_g04_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 321120 895860 ) N ;
    - spare_g04_nand2_1_0 sg13g2_nand2_1 + FIXED ( 334080 895860 ) N ;
    - spare_g04_nor2_1_0 sg13g2_nor2_1 + FIXED ( 336000 895860 ) N ;
    - spare_g04_a21o_1_0 sg13g2_a21o_1 + FIXED ( 337920 895860 ) N ;
    - spare_g04_inv_1_0 sg13g2_inv_1 + FIXED ( 341280 895860 ) N ;
    - spare_g04_mux2_1_0 sg13g2_mux2_1 + FIXED ( 342720 895860 ) N ;
    - spare_g04_xor2_1_0 sg13g2_xor2_1 + FIXED ( 347520 895860 ) N ;
    - spare_g04_buf_1_0 sg13g2_buf_1 + FIXED ( 351360 895860 ) N ;
    - tie_spare_g04_0 sg13g2_tielo + FIXED ( 353280 895860 ) N ;
    - tie_spare_g04_1 sg13g2_tielo + FIXED ( 355200 895860 ) N ;
    - tie_spare_g04_2 sg13g2_tielo + FIXED ( 357120 895860 ) N ;
    - spare_g05_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 321120 907200 ) N ;
    - spare_g05_nand2_1_0 sg13g2_nand2_1 + FIXED ( 334080 907200 ) N ;
    - spare_g05_nor2_1_0 sg13g2_nor2_1 + FIXED ( 336000 907200 ) N ;
    - spare_g05_a21o_1_0 sg13g2_a21o_1 + FIXED ( 337920 907200 ) N ;
    - spare_g05_inv_1_0 sg13g2_inv_1 + FIXED ( 341280 907200 ) N ;
    - spare_g05_mux2_1_0 sg13g2_mux2_1 + FIXED ( 342720 907200 ) N ;
    - spare_g05_xor2_1_0 sg13g2_xor2_1 + FIXED ( 347520 907200 ) N ;
    - spare_g05_buf_1_0 sg13g2_buf_1 + FIXED ( 351360 907200 ) N ;
    - tie_spare_g05_0 sg13g2_tielo + FIXED ( 353280 907200 ) N ;
    - tie_spare_g05_1 sg13g2_tielo + FIXED ( 355200 907200 ) N ;
    - tie_spare_g05_2 sg13g2_tielo + FIXED ( 357120 907200 ) N ;
    - u_ebr2.rd_bin\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 107040 1096200 ) N ;
    - u_ebr2.rd_bin\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 120000 1096200 ) N ;
    - u_ebr2.rd_bin\[2\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 107040 1099980 ) N ;
    - u_ebr2.rd_bin\[3\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 120000 1099980 ) N ;
    - spare_g06_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 100800 1107540 ) N ;
    - spare_g06_nand2_1_0 sg13g2_nand2_1 + FIXED ( 113760 1107540 ) N ;
    - spare_g06_nor2_1_0 sg13g2_nor2_1 + FIXED ( 115680 1107540 ) N ;
    - spare_g06_a21o_1_0 sg13g2_a21o_1 + FIXED ( 117600 1107540 ) N ;
    - spare_g06_inv_1_0 sg13g2_inv_1 + FIXED ( 120960 1107540 ) N ;
    - spare_g06_mux2_1_0 sg13g2_mux2_1 + FIXED ( 122400 1107540 ) N ;
    - spare_g06_xor2_1_0 sg13g2_xor2_1 + FIXED ( 127200 1107540 ) N ;
    - spare_g06_buf_1_0 sg13g2_buf_1 + FIXED ( 131040 1107540 ) N ;
    - tie_spare_g06_0 sg13g2_tielo + FIXED ( 132960 1107540 ) N ;
    - tie_spare_g06_1 sg13g2_tielo + FIXED ( 134880 1107540 ) N ;
    - tie_spare_g06_2 sg13g2_tielo + FIXED ( 136800 1107540 ) N ;
    - spare_g07_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 100800 1088640 ) N ;
    - spare_g07_nand2_1_0 sg13g2_nand2_1 + FIXED ( 113760 1088640 ) N ;
    - spare_g07_nor2_1_0 sg13g2_nor2_1 + FIXED ( 115680 1088640 ) N ;
    - spare_g07_a21o_1_0 sg13g2_a21o_1 + FIXED ( 117600 1088640 ) N ;
    - spare_g07_inv_1_0 sg13g2_inv_1 + FIXED ( 120960 1088640 ) N ;
    - spare_g07_mux2_1_0 sg13g2_mux2_1 + FIXED ( 122400 1088640 ) N ;
    - spare_g07_xor2_1_0 sg13g2_xor2_1 + FIXED ( 127200 1088640 ) N ;
    - spare_g07_buf_1_0 sg13g2_buf_1 + FIXED ( 131040 1088640 ) N ;
    - tie_spare_g07_0 sg13g2_tielo + FIXED ( 132960 1088640 ) N ;
    - tie_spare_g07_1 sg13g2_tielo + FIXED ( 134880 1088640 ) N ;
    - tie_spare_g07_2 sg13g2_tielo + FIXED ( 136800 1088640 ) N ;
    - u_ebr3.rd_bin\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 347040 1096200 ) N ;
    - u_ebr3.rd_bin\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 360000 1096200 ) N ;
    - u_ebr3.rd_bin\[2\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 347040 1099980 ) N ;
    - u_ebr3.rd_bin\[3\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 360000 1099980 ) N ;
    - spare_g08_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 340800 1107540 ) N ;
    - spare_g08_nand2_1_0 sg13g2_nand2_1 + FIXED ( 353760 1107540 ) N ;
    - spare_g08_nor2_1_0 sg13g2_nor2_1 + FIXED ( 355680 1107540 ) N ;
    - spare_g08_a21o_1_0 sg13g2_a21o_1 + FIXED ( 357600 1107540 ) N ;
    - spare_g08_inv_1_0 sg13g2_inv_1 + FIXED ( 360960 1107540 ) N ;
    - spare_g08_mux2_1_0 sg13g2_mux2_1 + FIXED ( 362400 1107540 ) N ;
    - spare_g08_xor2_1_0 sg13g2_xor2_1 + FIXED ( 367200 1107540 ) N ;
    - spare_g08_buf_1_0 sg13g2_buf_1 + FIXED ( 371040 1107540 ) N ;
    - tie_spare_g08_0 sg13g2_tielo + FIXED ( 372960 1107540 ) N ;
    - tie_spare_g08_1 sg13g2_tielo + FIXED ( 374880 1107540 ) N ;
    - tie_spare_g08_2 sg13g2_tielo + FIXED ( 376800 1107540 ) N ;
    - spare_g09_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 340800 1088640 ) N ;
    - spare_g09_nand2_1_0 sg13g2_nand2_1 + FIXED ( 353760 1088640 ) N ;
    - spare_g09_nor2_1_0 sg13g2_nor2_1 + FIXED ( 355680 1088640 ) N ;
    - spare_g09_a21o_1_0 sg13g2_a21o_1 + FIXED ( 357600 1088640 ) N ;
    - spare_g09_inv_1_0 sg13g2_inv_1 + FIXED ( 360960 1088640 ) N ;
    - spare_g09_mux2_1_0 sg13g2_mux2_1 + FIXED ( 362400 1088640 ) N ;
    - spare_g09_xor2_1_0 sg13g2_xor2_1 + FIXED ( 367200 1088640 ) N ;
    - spare_g09_buf_1_0 sg13g2_buf_1 + FIXED ( 371040 1088640 ) N ;
    - tie_spare_g09_0 sg13g2_tielo + FIXED ( 372960 1088640 ) N ;
    - tie_spare_g09_1 sg13g2_tielo + FIXED ( 374880 1088640 ) N ;
    - tie_spare_g09_2 sg13g2_tielo + FIXED ( 376800 1088640 ) N ;
    - u_deskew.rd_bin\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 587040 1096200 ) N ;
    - u_deskew.rd_bin\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 600000 1096200 ) N ;
    - u_deskew.rd_bin\[2\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 587040 1099980 ) N ;
    - u_deskew.rd_bin\[3\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 600000 1099980 ) N ;
    - spare_g10_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 580800 1107540 ) N ;
    - spare_g10_nand2_1_0 sg13g2_nand2_1 + FIXED ( 593760 1107540 ) N ;
    - spare_g10_nor2_1_0 sg13g2_nor2_1 + FIXED ( 595680 1107540 ) N ;
    - spare_g10_a21o_1_0 sg13g2_a21o_1 + FIXED ( 597600 1107540 ) N ;
    - spare_g10_inv_1_0 sg13g2_inv_1 + FIXED ( 600960 1107540 ) N ;
    - spare_g10_mux2_1_0 sg13g2_mux2_1 + FIXED ( 602400 1107540 ) N ;
    - spare_g10_xor2_1_0 sg13g2_xor2_1 + FIXED ( 607200 1107540 ) N ;
    - spare_g10_buf_1_0 sg13g2_buf_1 + FIXED ( 611040 1107540 ) N ;
    - tie_spare_g10_0 sg13g2_tielo + FIXED ( 612960 1107540 ) N ;
    - tie_spare_g10_1 sg13g2_tielo + FIXED ( 614880 1107540 ) N ;
    - tie_spare_g10_2 sg13g2_tielo + FIXED ( 616800 1107540 ) N ;
    - spare_g11_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 580800 1088640 ) N ;
    - spare_g11_nand2_1_0 sg13g2_nand2_1 + FIXED ( 593760 1088640 ) N ;
    - spare_g11_nor2_1_0 sg13g2_nor2_1 + FIXED ( 595680 1088640 ) N ;
    - spare_g11_a21o_1_0 sg13g2_a21o_1 + FIXED ( 597600 1088640 ) N ;
    - spare_g11_inv_1_0 sg13g2_inv_1 + FIXED ( 600960 1088640 ) N ;
    - spare_g11_mux2_1_0 sg13g2_mux2_1 + FIXED ( 602400 1088640 ) N ;
    - spare_g11_xor2_1_0 sg13g2_xor2_1 + FIXED ( 607200 1088640 ) N ;
    - spare_g11_buf_1_0 sg13g2_buf_1 + FIXED ( 611040 1088640 ) N ;
    - tie_spare_g11_0 sg13g2_tielo + FIXED ( 612960 1088640 ) N ;
    - tie_spare_g11_1 sg13g2_tielo + FIXED ( 614880 1088640 ) N ;
    - tie_spare_g11_2 sg13g2_tielo + FIXED ( 616800 1088640 ) N ;
    - u_slot.rd_bin\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 227040 1296540 ) N ;
    - u_slot.rd_bin\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 240000 1296540 ) N ;
    - u_slot.rd_bin\[2\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 227040 1300320 ) N ;
    - u_slot.rd_bin\[3\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 240000 1300320 ) N ;
    - spare_g12_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 220800 1307880 ) N ;
    - spare_g12_nand2_1_0 sg13g2_nand2_1 + FIXED ( 233760 1307880 ) N ;
    - spare_g12_nor2_1_0 sg13g2_nor2_1 + FIXED ( 235680 1307880 ) N ;
    - spare_g12_a21o_1_0 sg13g2_a21o_1 + FIXED ( 237600 1307880 ) N ;
    - spare_g12_inv_1_0 sg13g2_inv_1 + FIXED ( 240960 1307880 ) N ;
    - spare_g12_mux2_1_0 sg13g2_mux2_1 + FIXED ( 242400 1307880 ) N ;
    - spare_g12_xor2_1_0 sg13g2_xor2_1 + FIXED ( 247200 1307880 ) N ;
    - spare_g12_buf_1_0 sg13g2_buf_1 + FIXED ( 251040 1307880 ) N ;
    - tie_spare_g12_0 sg13g2_tielo + FIXED ( 252960 1307880 ) N ;
    - tie_spare_g12_1 sg13g2_tielo + FIXED ( 254880 1307880 ) N ;
    - tie_spare_g12_2 sg13g2_tielo + FIXED ( 256800 1307880 ) N ;
    - spare_g13_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 220800 1288980 ) N ;
    - spare_g13_nand2_1_0 sg13g2_nand2_1 + FIXED ( 233760 1288980 ) N ;
    - spare_g13_nor2_1_0 sg13g2_nor2_1 + FIXED ( 235680 1288980 ) N ;
    - spare_g13_a21o_1_0 sg13g2_a21o_1 + FIXED ( 237600 1288980 ) N ;
    - spare_g13_inv_1_0 sg13g2_inv_1 + FIXED ( 240960 1288980 ) N ;
    - spare_g13_mux2_1_0 sg13g2_mux2_1 + FIXED ( 242400 1288980 ) N ;
    - spare_g13_xor2_1_0 sg13g2_xor2_1 + FIXED ( 247200 1288980 ) N ;
    - spare_g13_buf_1_0 sg13g2_buf_1 + FIXED ( 251040 1288980 ) N ;
    - tie_spare_g13_0 sg13g2_tielo + FIXED ( 252960 1288980 ) N ;
    - tie_spare_g13_1 sg13g2_tielo + FIXED ( 254880 1288980 ) N ;
    - tie_spare_g13_2 sg13g2_tielo + FIXED ( 256800 1288980 ) N ;
    - spare_g14_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 434400 234360 ) N ;
    - spare_g14_nand2_1_0 sg13g2_nand2_1 + FIXED ( 447360 234360 ) N ;
    - spare_g14_nor2_1_0 sg13g2_nor2_1 + FIXED ( 449280 234360 ) N ;
    - spare_g14_a21o_1_0 sg13g2_a21o_1 + FIXED ( 451200 234360 ) N ;
    - spare_g14_inv_1_0 sg13g2_inv_1 + FIXED ( 454560 234360 ) N ;
    - spare_g14_mux2_1_0 sg13g2_mux2_1 + FIXED ( 456000 234360 ) N ;
    - spare_g14_xor2_1_0 sg13g2_xor2_1 + FIXED ( 460800 234360 ) N ;
    - spare_g14_buf_1_0 sg13g2_buf_1 + FIXED ( 464640 234360 ) N ;
    - tie_spare_g14_0 sg13g2_tielo + FIXED ( 466560 234360 ) N ;
    - tie_spare_g14_1 sg13g2_tielo + FIXED ( 468480 234360 ) N ;
    - tie_spare_g14_2 sg13g2_tielo + FIXED ( 470400 234360 ) N ;
    - spare_g15_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 434400 207900 ) N ;
    - spare_g15_nand2_1_0 sg13g2_nand2_1 + FIXED ( 447360 207900 ) N ;
    - spare_g15_nor2_1_0 sg13g2_nor2_1 + FIXED ( 449280 207900 ) N ;
    - spare_g15_a21o_1_0 sg13g2_a21o_1 + FIXED ( 451200 207900 ) N ;
    - spare_g15_inv_1_0 sg13g2_inv_1 + FIXED ( 454560 207900 ) N ;
    - spare_g15_mux2_1_0 sg13g2_mux2_1 + FIXED ( 456000 207900 ) N ;
    - spare_g15_xor2_1_0 sg13g2_xor2_1 + FIXED ( 460800 207900 ) N ;
    - spare_g15_buf_1_0 sg13g2_buf_1 + FIXED ( 464640 207900 ) N ;
    - tie_spare_g15_0 sg13g2_tielo + FIXED ( 466560 207900 ) N ;
    - tie_spare_g15_1 sg13g2_tielo + FIXED ( 468480 207900 ) N ;
    - tie_spare_g15_2 sg13g2_tielo + FIXED ( 470400 207900 ) N ;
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
NETS 60 ;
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
    - tie_spare_g04_0_net ( tie_spare_g04_0 L_LO ) ( spare_g04_dfrbpq_1_0 CLK ) ( spare_g04_dfrbpq_1_0 D ) ( spare_g04_dfrbpq_1_0 RESET_B ) ( spare_g04_mux2_1_0 A0 ) ( spare_g04_mux2_1_0 A1 ) ( spare_g04_mux2_1_0 S ) ( spare_g04_xor2_1_0 A ) ( spare_g04_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g04_1_net ( tie_spare_g04_1 L_LO ) ( spare_g04_a21o_1_0 A1 ) ( spare_g04_a21o_1_0 A2 ) ( spare_g04_a21o_1_0 B1 ) ( spare_g04_nand2_1_0 A ) ( spare_g04_nand2_1_0 B ) ( spare_g04_nor2_1_0 A ) ( spare_g04_nor2_1_0 B ) ( spare_g04_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g04_2_net ( tie_spare_g04_2 L_LO ) ( spare_g04_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g05_0_net ( tie_spare_g05_0 L_LO ) ( spare_g05_dfrbpq_1_0 CLK ) ( spare_g05_dfrbpq_1_0 D ) ( spare_g05_dfrbpq_1_0 RESET_B ) ( spare_g05_mux2_1_0 A0 ) ( spare_g05_mux2_1_0 A1 ) ( spare_g05_mux2_1_0 S ) ( spare_g05_xor2_1_0 A ) ( spare_g05_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g05_1_net ( tie_spare_g05_1 L_LO ) ( spare_g05_a21o_1_0 A1 ) ( spare_g05_a21o_1_0 A2 ) ( spare_g05_a21o_1_0 B1 ) ( spare_g05_nand2_1_0 A ) ( spare_g05_nand2_1_0 B ) ( spare_g05_nor2_1_0 A ) ( spare_g05_nor2_1_0 B ) ( spare_g05_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g05_2_net ( tie_spare_g05_2 L_LO ) ( spare_g05_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g06_0_net ( tie_spare_g06_0 L_LO ) ( spare_g06_dfrbpq_1_0 CLK ) ( spare_g06_dfrbpq_1_0 D ) ( spare_g06_dfrbpq_1_0 RESET_B ) ( spare_g06_mux2_1_0 A0 ) ( spare_g06_mux2_1_0 A1 ) ( spare_g06_mux2_1_0 S ) ( spare_g06_xor2_1_0 A ) ( spare_g06_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g06_1_net ( tie_spare_g06_1 L_LO ) ( spare_g06_a21o_1_0 A1 ) ( spare_g06_a21o_1_0 A2 ) ( spare_g06_a21o_1_0 B1 ) ( spare_g06_nand2_1_0 A ) ( spare_g06_nand2_1_0 B ) ( spare_g06_nor2_1_0 A ) ( spare_g06_nor2_1_0 B ) ( spare_g06_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g06_2_net ( tie_spare_g06_2 L_LO ) ( spare_g06_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g07_0_net ( tie_spare_g07_0 L_LO ) ( spare_g07_dfrbpq_1_0 CLK ) ( spare_g07_dfrbpq_1_0 D ) ( spare_g07_dfrbpq_1_0 RESET_B ) ( spare_g07_mux2_1_0 A0 ) ( spare_g07_mux2_1_0 A1 ) ( spare_g07_mux2_1_0 S ) ( spare_g07_xor2_1_0 A ) ( spare_g07_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g07_1_net ( tie_spare_g07_1 L_LO ) ( spare_g07_a21o_1_0 A1 ) ( spare_g07_a21o_1_0 A2 ) ( spare_g07_a21o_1_0 B1 ) ( spare_g07_nand2_1_0 A ) ( spare_g07_nand2_1_0 B ) ( spare_g07_nor2_1_0 A ) ( spare_g07_nor2_1_0 B ) ( spare_g07_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g07_2_net ( tie_spare_g07_2 L_LO ) ( spare_g07_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g08_0_net ( tie_spare_g08_0 L_LO ) ( spare_g08_dfrbpq_1_0 CLK ) ( spare_g08_dfrbpq_1_0 D ) ( spare_g08_dfrbpq_1_0 RESET_B ) ( spare_g08_mux2_1_0 A0 ) ( spare_g08_mux2_1_0 A1 ) ( spare_g08_mux2_1_0 S ) ( spare_g08_xor2_1_0 A ) ( spare_g08_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g08_1_net ( tie_spare_g08_1 L_LO ) ( spare_g08_a21o_1_0 A1 ) ( spare_g08_a21o_1_0 A2 ) ( spare_g08_a21o_1_0 B1 ) ( spare_g08_nand2_1_0 A ) ( spare_g08_nand2_1_0 B ) ( spare_g08_nor2_1_0 A ) ( spare_g08_nor2_1_0 B ) ( spare_g08_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g08_2_net ( tie_spare_g08_2 L_LO ) ( spare_g08_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g09_0_net ( tie_spare_g09_0 L_LO ) ( spare_g09_dfrbpq_1_0 CLK ) ( spare_g09_dfrbpq_1_0 D ) ( spare_g09_dfrbpq_1_0 RESET_B ) ( spare_g09_mux2_1_0 A0 ) ( spare_g09_mux2_1_0 A1 ) ( spare_g09_mux2_1_0 S ) ( spare_g09_xor2_1_0 A ) ( spare_g09_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g09_1_net ( tie_spare_g09_1 L_LO ) ( spare_g09_a21o_1_0 A1 ) ( spare_g09_a21o_1_0 A2 ) ( spare_g09_a21o_1_0 B1 ) ( spare_g09_nand2_1_0 A ) ( spare_g09_nand2_1_0 B ) ( spare_g09_nor2_1_0 A ) ( spare_g09_nor2_1_0 B ) ( spare_g09_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g09_2_net ( tie_spare_g09_2 L_LO ) ( spare_g09_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g10_0_net ( tie_spare_g10_0 L_LO ) ( spare_g10_dfrbpq_1_0 CLK ) ( spare_g10_dfrbpq_1_0 D ) ( spare_g10_dfrbpq_1_0 RESET_B ) ( spare_g10_mux2_1_0 A0 ) ( spare_g10_mux2_1_0 A1 ) ( spare_g10_mux2_1_0 S ) ( spare_g10_xor2_1_0 A ) ( spare_g10_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g10_1_net ( tie_spare_g10_1 L_LO ) ( spare_g10_a21o_1_0 A1 ) ( spare_g10_a21o_1_0 A2 ) ( spare_g10_a21o_1_0 B1 ) ( spare_g10_nand2_1_0 A ) ( spare_g10_nand2_1_0 B ) ( spare_g10_nor2_1_0 A ) ( spare_g10_nor2_1_0 B ) ( spare_g10_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g10_2_net ( tie_spare_g10_2 L_LO ) ( spare_g10_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g11_0_net ( tie_spare_g11_0 L_LO ) ( spare_g11_dfrbpq_1_0 CLK ) ( spare_g11_dfrbpq_1_0 D ) ( spare_g11_dfrbpq_1_0 RESET_B ) ( spare_g11_mux2_1_0 A0 ) ( spare_g11_mux2_1_0 A1 ) ( spare_g11_mux2_1_0 S ) ( spare_g11_xor2_1_0 A ) ( spare_g11_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g11_1_net ( tie_spare_g11_1 L_LO ) ( spare_g11_a21o_1_0 A1 ) ( spare_g11_a21o_1_0 A2 ) ( spare_g11_a21o_1_0 B1 ) ( spare_g11_nand2_1_0 A ) ( spare_g11_nand2_1_0 B ) ( spare_g11_nor2_1_0 A ) ( spare_g11_nor2_1_0 B ) ( spare_g11_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g11_2_net ( tie_spare_g11_2 L_LO ) ( spare_g11_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g12_0_net ( tie_spare_g12_0 L_LO ) ( spare_g12_dfrbpq_1_0 CLK ) ( spare_g12_dfrbpq_1_0 D ) ( spare_g12_dfrbpq_1_0 RESET_B ) ( spare_g12_mux2_1_0 A0 ) ( spare_g12_mux2_1_0 A1 ) ( spare_g12_mux2_1_0 S ) ( spare_g12_xor2_1_0 A ) ( spare_g12_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g12_1_net ( tie_spare_g12_1 L_LO ) ( spare_g12_a21o_1_0 A1 ) ( spare_g12_a21o_1_0 A2 ) ( spare_g12_a21o_1_0 B1 ) ( spare_g12_nand2_1_0 A ) ( spare_g12_nand2_1_0 B ) ( spare_g12_nor2_1_0 A ) ( spare_g12_nor2_1_0 B ) ( spare_g12_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g12_2_net ( tie_spare_g12_2 L_LO ) ( spare_g12_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g13_0_net ( tie_spare_g13_0 L_LO ) ( spare_g13_dfrbpq_1_0 CLK ) ( spare_g13_dfrbpq_1_0 D ) ( spare_g13_dfrbpq_1_0 RESET_B ) ( spare_g13_mux2_1_0 A0 ) ( spare_g13_mux2_1_0 A1 ) ( spare_g13_mux2_1_0 S ) ( spare_g13_xor2_1_0 A ) ( spare_g13_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g13_1_net ( tie_spare_g13_1 L_LO ) ( spare_g13_a21o_1_0 A1 ) ( spare_g13_a21o_1_0 A2 ) ( spare_g13_a21o_1_0 B1 ) ( spare_g13_nand2_1_0 A ) ( spare_g13_nand2_1_0 B ) ( spare_g13_nor2_1_0 A ) ( spare_g13_nor2_1_0 B ) ( spare_g13_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g13_2_net ( tie_spare_g13_2 L_LO ) ( spare_g13_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g14_0_net ( tie_spare_g14_0 L_LO ) ( spare_g14_dfrbpq_1_0 CLK ) ( spare_g14_dfrbpq_1_0 D ) ( spare_g14_dfrbpq_1_0 RESET_B ) ( spare_g14_mux2_1_0 A0 ) ( spare_g14_mux2_1_0 A1 ) ( spare_g14_mux2_1_0 S ) ( spare_g14_xor2_1_0 A ) ( spare_g14_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g14_1_net ( tie_spare_g14_1 L_LO ) ( spare_g14_a21o_1_0 A1 ) ( spare_g14_a21o_1_0 A2 ) ( spare_g14_a21o_1_0 B1 ) ( spare_g14_nand2_1_0 A ) ( spare_g14_nand2_1_0 B ) ( spare_g14_nor2_1_0 A ) ( spare_g14_nor2_1_0 B ) ( spare_g14_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g14_2_net ( tie_spare_g14_2 L_LO ) ( spare_g14_inv_1_0 A ) + USE SIGNAL ;
    - tie_spare_g15_0_net ( tie_spare_g15_0 L_LO ) ( spare_g15_dfrbpq_1_0 CLK ) ( spare_g15_dfrbpq_1_0 D ) ( spare_g15_dfrbpq_1_0 RESET_B ) ( spare_g15_mux2_1_0 A0 ) ( spare_g15_mux2_1_0 A1 ) ( spare_g15_mux2_1_0 S ) ( spare_g15_xor2_1_0 A ) ( spare_g15_xor2_1_0 B ) + USE SIGNAL ;
    - tie_spare_g15_1_net ( tie_spare_g15_1 L_LO ) ( spare_g15_a21o_1_0 A1 ) ( spare_g15_a21o_1_0 A2 ) ( spare_g15_a21o_1_0 B1 ) ( spare_g15_nand2_1_0 A ) ( spare_g15_nand2_1_0 B ) ( spare_g15_nor2_1_0 A ) ( spare_g15_nor2_1_0 B ) ( spare_g15_buf_1_0 A ) + USE SIGNAL ;
    - tie_spare_g15_2_net ( tie_spare_g15_2 L_LO ) ( spare_g15_inv_1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
