VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 600000 ) ;
COMPONENTS 3 ;
    - u_apb.ready_reg sg13g2_dfrbpq_1 + PLACED ( 446880 219240 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 598080 585900 ) N ;
    - output12 sg13g2_buf_1 + PLACED ( 618080 585900 ) N ;
END COMPONENTS
PINS 3 ;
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
END PINS
NETS 5 ;
    - pclk ( PIN pclk ) ( u_apb.ready_reg CLK ) + USE CLOCK ;
    - psel ( PIN psel ) ( _10_ A ) + USE SIGNAL ;
    - ready ( u_apb.ready_reg Q ) ( _10_ B ) + USE SIGNAL ;
    - prdata_driven[0] ( _10_ Y ) ( output12 A ) + USE SIGNAL ;
    - prdata[0] ( PIN prdata[0] ) ( output12 X ) + USE SIGNAL ;
END NETS
END DESIGN
