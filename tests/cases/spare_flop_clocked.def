VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1630080 767340 ) ;
COMPONENTS 2 ;
- spare_0_0_dfrbp_1 sg13g2_dfrbp_1 + FIXED ( 100800 302400 ) N ;
- spare_0_1_tielo sg13g2_tielo + FIXED ( 114720 302400 ) N ;
END COMPONENTS
PINS 1 ;
- cclk + NET cclk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- cclk ( PIN cclk ) ( spare_0_0_dfrbp_1 CLK ) + USE CLOCK ;
- spare_0_1_tielo_low ( spare_0_1_tielo L_LO ) ( spare_0_0_dfrbp_1 D ) ( spare_0_0_dfrbp_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
