VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - grid_top_via + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 1370 420  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 20000 20000 ) grid_top_via ;
END SPECIALNETS
END DESIGN
