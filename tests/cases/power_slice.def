VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_nand0 sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
- u_nand1 sg13g2_nand2_1 + PLACED ( 14400 3780 ) N ;
- u_buf sg13g2_buf_1 + PLACED ( 19200 3780 ) N ;
END COMPONENTS
PINS 3 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -140 -140 ) ( 140 140 )
    + PLACED ( 0 10000 ) N ;
- b + NET b + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -140 -140 ) ( 140 140 )
    + PLACED ( 0 20000 ) N ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -140 -140 ) ( 140 140 )
    + PLACED ( 48000 10000 ) N ;
END PINS
NETS 5 ;
- a ( PIN a ) ( u_nand0 A ) + USE SIGNAL ;
- b ( PIN b ) ( u_nand0 B ) ( u_nand1 B ) + USE SIGNAL ;
- n1 ( u_nand0 Y ) ( u_nand1 A ) + USE SIGNAL ;
- n2 ( u_nand1 Y ) ( u_buf A ) + USE SIGNAL ;
- y ( u_buf X ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
