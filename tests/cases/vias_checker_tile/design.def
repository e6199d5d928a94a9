VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vias_checker_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 20000 ) ;
GCELLGRID X 0 DO 23 STEP 7200 ;
GCELLGRID Y 0 DO 3 STEP 7200 ;
VIAS 1 ;
    - Via1_DEF_0f03d6f4
      + RECT Metal1 ( -145 -105 ) ( 145 105 )
      + RECT Metal1 ( -90 -30 ) ( 610 180 )
      + RECT Via1 ( -40 -20 ) ( 150 170 )
      + RECT Via1 ( 370 -20 ) ( 560 170 )
      + RECT Metal2 ( -100 -145 ) ( 100 145 )
      + RECT Metal2 ( -90 -25 ) ( 610 175 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 360
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640 SPACING 3280
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
NETS 3 ;
- edge
  + ROUTED Metal2 ( 146880 9500 ) ( * 9920 )
    NEW Metal3 ( 143040 9500 ) ( 146880 * )
    NEW Metal1 ( 146880 9920 ) Via1_DEF_0f03d6f4
    NEW Metal2 ( 146880 9500 ) Via2_YX
    NEW Metal2 ( 146880 9920 ) RECT ( -100 0 100 155 ) ;
- inside
  + ROUTED Metal2 ( 125280 9500 ) ( * 9920 )
    NEW Metal3 ( 121440 9500 ) ( 125280 * )
    NEW Metal1 ( 125280 9920 ) Via1_DEF_0f03d6f4
    NEW Metal2 ( 125280 9500 ) Via2_YX
    NEW Metal2 ( 125280 9920 ) RECT ( -100 0 100 155 ) ;
- walls
  + ROUTED Metal2 ( 146100 8000 ) ( * 11000 )
    NEW Metal2 ( 145500 8700 ) ( 147600 * )
    NEW Metal3 ( 145500 10315 ) ( 148000 * )
    NEW Metal2 ( 124500 8000 ) ( * 11000 )
    NEW Metal2 ( 123900 8700 ) ( 126000 * )
    NEW Metal3 ( 123900 10315 ) ( 126400 * ) ;
END NETS
END DESIGN
