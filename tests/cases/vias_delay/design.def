VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vias_delay ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 9000 ) ;
NETS 4 ;
- tight
  + ROUTED Metal1 ( 2000 3000 ) ( 3000 3000 ) Via1_YY
    NEW Metal2 ( 3000 3000 ) ( 3000 1500 ) ;
- loose
  + ROUTED Metal1 ( 7000 3000 ) ( 8000 3000 ) Via1_YY
    NEW Metal2 ( 8000 3000 ) ( 8000 1500 ) ;
- walls_tight
  + ROUTED Metal1 ( 1500 2300 ) ( 4500 2300 )
    NEW Metal2 ( 2200 2000 ) ( 2200 4000 )
    NEW Metal2 ( 3445 2000 ) ( 3445 4500 ) ;
- walls_loose
  + ROUTED Metal1 ( 6500 2300 ) ( 9500 2300 )
    NEW Metal2 ( 7200 2000 ) ( 7200 4000 )
    NEW Metal2 ( 8445 2000 ) ( 8445 4500 ) ;
END NETS
END DESIGN
