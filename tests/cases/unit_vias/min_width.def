VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unit_vias_min_width ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9000 8000 ) ;
NETS 3 ;
    - n + USE SIGNAL
      + ROUTED Metal2 ( 3150 3000 ) ( * 7000 )
      NEW Metal2 ( 3000 3000 ) ( 3150 * )
      NEW Metal1 ( 3000 3000 ) Via1_XY ;
    - straight + USE SIGNAL
      + ROUTED Metal2 ( 6000 3000 ) ( * 7000 )
      NEW Metal1 ( 6000 3000 ) Via1_XY ;
    - walls + USE SIGNAL
      + ROUTED Metal1 ( 2595 2635 ) ( * 3775 )
      NEW Metal1 ( 3405 2635 ) ( * 3775 )
      NEW Metal1 ( 2595 2635 ) ( 3405 * )
      NEW Metal1 ( 2595 3775 ) ( 3405 * )
      NEW Metal1 ( 5595 2635 ) ( * 3775 )
      NEW Metal1 ( 6405 2635 ) ( * 3775 )
      NEW Metal1 ( 5595 2635 ) ( 6405 * )
      NEW Metal1 ( 5595 3775 ) ( 6405 * ) ;
END NETS
END DESIGN
