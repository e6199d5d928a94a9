VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unit_vias_thin_overlap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9000 8000 ) ;
NETS 3 ;
    - thin + USE SIGNAL
      + ROUTED Metal2 ( 3000 1000 ) ( * 3000 )
      NEW Metal2 ( 3000 3000 ) ( * 4680 )
      NEW Metal1 ( 3000 3000 ) RECT ( -80 80 540 370 )
      NEW Metal1 ( 3000 3000 ) Via1_YY ;
    - wide + USE SIGNAL
      + ROUTED Metal2 ( 6000 1000 ) ( * 3000 )
      NEW Metal2 ( 6000 3000 ) ( * 4680 )
      NEW Metal1 ( 6000 3000 ) RECT ( -80 20 540 310 )
      NEW Metal1 ( 6000 3000 ) Via1_YY ;
    - walls + USE SIGNAL
      + ROUTED Metal1 ( 2635 2595 ) ( * 3630 )
      NEW Metal1 ( 3800 2595 ) ( * 3630 )
      NEW Metal1 ( 2635 2595 ) ( 3800 * )
      NEW Metal1 ( 2635 3630 ) ( 3800 * )
      NEW Metal1 ( 3365 2820 ) ( 3800 * )
      NEW Metal1 ( 3365 2595 ) ( * 2820 )
      NEW Metal2 ( 2590 2545 ) ( * 3680 )
      NEW Metal2 ( 2615 3345 ) ( * 3680 )
      NEW Metal2 ( 3410 3680 ) ( 3845 * )
      NEW Metal2 ( 3845 2770 ) ( * 3680 )
      NEW Metal2 ( 3410 2770 ) ( 3845 * )
      NEW Metal2 ( 3410 2545 ) ( * 2770 )
      NEW Metal1 ( 5635 2595 ) ( * 3630 )
      NEW Metal1 ( 6800 2595 ) ( * 3630 )
      NEW Metal1 ( 5635 2595 ) ( 6800 * )
      NEW Metal1 ( 5635 3630 ) ( 6800 * )
      NEW Metal1 ( 6365 2760 ) ( 6800 * )
      NEW Metal1 ( 6365 2595 ) ( * 2760 )
      NEW Metal2 ( 5590 2545 ) ( * 3680 )
      NEW Metal2 ( 5615 3345 ) ( * 3680 )
      NEW Metal2 ( 6410 3680 ) ( 6845 * )
      NEW Metal2 ( 6845 2710 ) ( * 3680 )
      NEW Metal2 ( 6410 2710 ) ( 6845 * )
      NEW Metal2 ( 6410 2545 ) ( * 2710 ) ;
END NETS
END DESIGN
