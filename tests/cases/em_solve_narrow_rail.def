VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldg_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;

COMPONENTS 1 ;
- u_load sg13g2_inv_1 + PLACED ( 28800 0 ) N ;
END COMPONENTS

SPECIALNETS 1 ;
- VDD ( u_load VDD )
  + ROUTED Metal1 200 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
  + USE POWER ;
END SPECIALNETS

END DESIGN
