VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_far_spare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 100000 ) ;
COMPONENTS 4 ;
    - u_regs.first$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 10000 10000 ) N ;
    - _1_ sg13g2_nand2_1 + PLACED ( 20000 10000 ) N ;
    - spare_0_0_nor2_1 sg13g2_nor2_1 + FIXED ( 410000 10000 ) N ;
    - spare_0_1_tielo sg13g2_tielo + FIXED ( 412000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 5000 ) N ;
END PINS
NETS 3 ;
    - a ( PIN a ) ( u_regs.first$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs.first ( u_regs.first$_DFF_PN0_ Q ) ( _1_ A ) + USE SIGNAL ;
    - spare_0_1_tielo_low ( spare_0_1_tielo L_LO ) ( spare_0_0_nor2_1 A ) ( spare_0_0_nor2_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
