VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beckum_rcf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 3476640 0 ) ( 3476640 3297480 ) ( 0 3297480 ) ( 0 4109880 ) ( 4299340 4109880 ) ( 4299340 0 ) ;
COMPONENTS 5 ;
- spare_0_0_buf_2 sg13g2_buf_2 + FIXED ( 4264800 98280 ) N ;
- spare_0_1_inv_1 sg13g2_inv_1 + FIXED ( 4267200 98280 ) N ;
- spare_0_2_inv_1 sg13g2_inv_1 + FIXED ( 4268640 98280 ) N ;
- spare_0_3_nand2_1 sg13g2_nand2_1 + FIXED ( 4270080 98280 ) N ;
- spare_0_4_tielo sg13g2_tielo + FIXED ( 4272000 98280 ) N ;
END COMPONENTS
NETS 1 ;
- spare_0_4_tielo_low ( spare_0_4_tielo L_LO ) ( spare_0_0_buf_2 A ) ( spare_0_1_inv_1 A ) ( spare_0_2_inv_1 A )
  ( spare_0_3_nand2_1 A ) ( spare_0_3_nand2_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
