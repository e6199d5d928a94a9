VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN budget_shared ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 2 ;
- neighbour
  + ROUTED Metal1 ( 2000 3000 ) ( 3000 3000 ) Via1_YY
    NEW Metal2 ( 3000 3000 ) ( 3000 1500 ) ;
- victim
  + ROUTED Metal1 ( 1500 2300 ) ( 4500 2300 )
    NEW Metal2 ( 2200 2000 ) ( 2200 4000 )
    NEW Metal2 ( 3445 2000 ) ( 3445 36000 )
    NEW Metal3 ( 3445 36000 ) ( 36000 36000 ) ;
END NETS
END DESIGN
