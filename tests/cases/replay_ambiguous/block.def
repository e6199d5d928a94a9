VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_ambiguous ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
TRACKS Y 210 DO 18 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 250 STEP 480 LAYER Metal2 ;
COMPONENTS 4 ;
    - _1_ sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - _2_ sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
    - u_a sg13g2_inv_1 + PLACED ( 24000 0 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 33600 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 120000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 120000 0 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 120000 7560 ) ;
END SPECIALNETS
NETS 3 ;
    - _11_ ( _1_ Y ) ( _2_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 60000 5000 ) ( 62000 5000 ) Via1_XX
      NEW Metal2 ( 62000 5000 ) ( 62000 7000 ) ;
    - _12_ ( _2_ Y ) ( _1_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 80000 5000 ) ( 82000 5000 ) Via1_XX
      NEW Metal2 ( 82000 5000 ) ( 82000 7000 ) ;
    - data ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal1 ( 100000 5000 ) ( 102000 5000 ) Via1_XX
      NEW Metal2 ( 102000 5000 ) ( 102000 7000 ) ;
END NETS
END DESIGN
