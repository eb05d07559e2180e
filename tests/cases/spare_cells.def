VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 14 ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 100000 100170 ) N ;
    - spare_g00_inv_1_0 sg13g2_inv_1 + FIXED ( 102400 100170 ) N ;
    - spare_g00_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 104800 100170 ) N ;
    - tie_spare_g00_0 sg13g2_tielo + FIXED ( 118080 100170 ) N ;
    - spare_g01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 300000 200340 ) N ;
    - spare_g01_nand2_1_1 sg13g2_nand2_1 + FIXED ( 302400 200340 ) N ;
    - spare_g01_inv_1_0 sg13g2_inv_1 + FIXED ( 304800 200340 ) N ;
    - tie_spare_g01_0 sg13g2_tielo + FIXED ( 307200 200340 ) N ;
    - spare_g02_nand2_1_0 sg13g2_nand2_1 + FIXED ( 200160 49140 ) N ;
    - spare_g02_xor2_1_0 sg13g2_xor2_1 + FIXED ( 202560 49140 ) N ;
    - tie_spare_g02_0 sg13g2_tielo + FIXED ( 206880 49140 ) N ;
    - _11_ sg13g2_inv_1 + PLACED ( 190080 49140 ) N ;
    - _12_ sg13g2_nand2_1 + PLACED ( 310080 200340 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 192000 49140 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_g00_low ( tie_spare_g00_0 L_LO ) ( spare_g00_nand2_1_0 A ) ( spare_g00_nand2_1_0 B ) ( spare_g00_inv_1_0 A )
      ( spare_g00_dfrbpq_1_0 CLK ) ( spare_g00_dfrbpq_1_0 D ) ( spare_g00_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_low ( tie_spare_g01_0 L_LO ) ( spare_g01_nand2_1_0 A ) ( spare_g01_nand2_1_0 B ) ( spare_g01_nand2_1_1 A )
      ( spare_g01_nand2_1_1 B ) ( spare_g01_inv_1_0 A ) + USE SIGNAL ;
    - spare_g02_low ( tie_spare_g02_0 L_LO ) ( spare_g02_nand2_1_0 A ) ( spare_g02_xor2_1_0 A ) ( spare_g02_xor2_1_0 B ) + USE SIGNAL ;
    - spare_g01_used ( spare_g01_nand2_1_1 Y ) ( _12_ A ) + USE SIGNAL ;
    - logic_b ( _11_ Y ) ( spare_g02_nand2_1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
