VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldg_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

SPECIALNETS 1 ;
- VDD
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
    NEW Metal5 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
  + USE POWER ;
END SPECIALNETS

END DESIGN
