VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via_strap + VIARULE ViaGen + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 100 100 + ROWCOL 2 4 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via_strap
      + USE POWER ;
END SPECIALNETS
END DESIGN
