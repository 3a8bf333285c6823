VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1630080 729540 ) ;
COMPONENTS 2 ;
- u_logic sg13g2_nand2_1 + PLACED ( 100800 3780 ) N ;
- u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
