VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 40000 0 ) ( 40000 30000 ) ( 0 30000 ) ( 0 50000 ) ( 60000 50000 ) ( 60000 0 ) ;
END DESIGN
