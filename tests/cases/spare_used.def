VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1630080 767340 ) ;
COMPONENTS 5 ;
- u_logic sg13g2_nand2_1 + PLACED ( 300000 302400 ) N ;
- spare_0_0_inv_1 sg13g2_inv_1 + FIXED ( 100800 302400 ) N ;
- spare_0_1_nand2_1 sg13g2_nand2_1 + FIXED ( 104640 302400 ) N ;
- spare_0_2_tielo sg13g2_tielo + FIXED ( 110400 302400 ) N ;
- u_tie sg13g2_tielo + PLACED ( 310000 302400 ) N ;
END COMPONENTS
PINS 1 ;
- fix_out + NET fix_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -80 0 ) ( 80 320 ) + PLACED ( 100000 0 ) N ;
END PINS
NETS 4 ;
- logic_out ( u_logic Y ) ( spare_0_0_inv_1 A ) + USE SIGNAL ;
- fix_out ( PIN fix_out ) ( spare_0_0_inv_1 Y ) + USE SIGNAL ;
- spare_0_2_tielo_low ( spare_0_2_tielo L_LO ) ( spare_0_1_nand2_1 A ) ( spare_0_1_nand2_1 B ) + USE SIGNAL ;
- tie_low ( u_tie L_LO ) ( u_logic A ) ( u_logic B ) + USE SIGNAL ;
END NETS
END DESIGN
