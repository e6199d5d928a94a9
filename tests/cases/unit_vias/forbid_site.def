VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unit_vias_forbid_site ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 6000 ) ;
NETS 2 ;
    - a + USE SIGNAL
      + ROUTED Metal1 ( 8000 3000 ) ( 9000 3000 ) Via1_YY
      NEW Metal2 ( 9000 3000 ) ( 9000 1500 ) ;
    - b + USE SIGNAL
      + ROUTED Metal1 ( 2000 3000 ) ( 3000 3000 ) Via1_YY
      NEW Metal2 ( 3000 3000 ) ( 3000 1500 ) ;
END NETS
END DESIGN
