VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_6000_2000_1_6_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 690 420  + ROWCOL 1 6  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_6000_2000_1_6_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 80000 60000 ) via5_6_6000_2000_1_6_840_840 ;
END SPECIALNETS
END DESIGN
