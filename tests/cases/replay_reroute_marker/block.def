VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_marker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 11340 ) ;
ROW ROW_0 CoreSite 0 0 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 625 BY 1 STEP 480 0 ;
TRACKS Y 210 DO 27 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 27 STEP 420 LAYER Metal3 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal4 ;
TRACKS Y 210 DO 27 STEP 420 LAYER Metal5 ;
COMPONENTS 27 ;
    - u1 sg13g2_inv_1 + PLACED ( 19200 0 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 21600 0 ) N ;
    - u3 sg13g2_inv_1 + PLACED ( 24000 0 ) N ;
    - u4 sg13g2_inv_1 + PLACED ( 26400 0 ) N ;
    - u5 sg13g2_inv_1 + PLACED ( 28800 0 ) N ;
    - u6 sg13g2_inv_1 + PLACED ( 31200 0 ) N ;
    - u7 sg13g2_inv_1 + PLACED ( 33600 0 ) N ;
    - u8 sg13g2_inv_1 + PLACED ( 36000 0 ) N ;
    - u9 sg13g2_inv_1 + PLACED ( 38400 0 ) N ;
    - u10 sg13g2_inv_1 + PLACED ( 40800 0 ) N ;
    - fd1 sg13g2_fill_2 + PLACED ( 99840 0 ) N ;
    - fd2 sg13g2_fill_2 + PLACED ( 100800 0 ) N ;
    - us sg13g2_inv_1 + PLACED ( 149760 0 ) N ;
    - fa1 sg13g2_fill_2 + PLACED ( 276480 0 ) N ;
    - fa2 sg13g2_fill_2 + PLACED ( 277440 0 ) N ;
    - fb1 sg13g2_fill_2 + PLACED ( 278400 0 ) N ;
    - fb2 sg13g2_fill_1 + PLACED ( 279360 0 ) N ;
    - fb3 sg13g2_fill_1 + PLACED ( 279840 0 ) N ;
    - ug sg13g2_inv_1 + PLACED ( 280320 0 ) N ;
    - ul sg13g2_inv_1 + PLACED ( 281760 0 ) N ;
    - uo sg13g2_inv_1 + PLACED ( 283200 0 ) N ;
    - uq sg13g2_inv_1 + PLACED ( 284640 0 ) N ;
    - ur sg13g2_inv_1 + PLACED ( 286080 0 ) N ;
    - ut sg13g2_inv_1 + PLACED ( 287520 0 ) N ;
    - ff1 sg13g2_fill_2 + PLACED ( 288960 0 ) N ;
    - ff2 sg13g2_fill_2 + PLACED ( 289920 0 ) N ;
    - uf sg13g2_inv_1 + PLACED ( 290880 0 ) N ;
END COMPONENTS
PINS 3 ;
    - in1 + NET nlong + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 500 9450 ) N ;
    - in2 + NET nshort + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 150230 5000 ) N ;
    - in3 + NET nfar + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 500 10290 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 300000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 300000 0 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 300000 7560 ) ;
END SPECIALNETS
NETS 10 ;
    - nlong ( PIN in1 ) ( ug A ) + USE SIGNAL
      + ROUTED Metal1 ( 280790 1685 ) Via1_XX
      NEW Metal2 ( 280790 1685 ) ( 280790 9450 ) Via2_XX
      NEW Metal3 ( 280790 9450 ) ( 500 9450 ) ;
    - nfar ( PIN in3 ) ( uf A ) + USE SIGNAL
      + ROUTED Metal1 ( 291350 1685 ) Via1_XX
      NEW Metal2 ( 291350 1685 ) ( 291350 10290 ) Via2_XX
      NEW Metal3 ( 291350 10290 ) ( 500 10290 ) ;
    - ny ( ug Y ) ( ul A ) + USE SIGNAL ;
    - nq ( uo Y ) ( uq A ) + USE SIGNAL ;
    - nshort ( PIN in2 ) ( us A ) + USE SIGNAL
      + ROUTED Metal1 ( 150230 1685 ) Via1_XY
      NEW Metal2 ( 150230 1685 ) ( 150230 5000 ) ;
    - nv ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal1 ( 60000 5000 ) ( 62000 5000 ) Via1_XX
      NEW Metal2 ( 62000 5000 ) ( 62000 7000 ) ;
    - nw ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal1 ( 70000 5000 ) ( 72000 5000 ) Via1_XX
      NEW Metal2 ( 72000 5000 ) ( 72000 7000 ) ;
    - nx ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED Metal1 ( 71000 5720 ) ( 73000 5720 ) ;
    - nr ( u7 Y ) ( u8 A ) + USE SIGNAL
      + ROUTED Metal1 ( 90000 5000 ) ( 92000 5000 ) Via1_XX
      NEW Metal2 ( 92000 5000 ) ( 92000 7000 ) ;
    - nz ( u9 Y ) ( u10 A ) + USE SIGNAL
      + ROUTED Metal5 ( 120000 6000 ) ( 130000 6000 ) ;
END NETS
END DESIGN
