VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_routed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 30000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 600 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 600 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 FS DO 600 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 N DO 600 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 FS DO 600 BY 1 STEP 480 0 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal2 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal3 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal3 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal4 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal4 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal5 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal5 ;
GCELLGRID X 0 DO 42 STEP 7200 ;
GCELLGRID Y 0 DO 5 STEP 7200 ;

# Three nets from block pins to buffers 288 um away, each long enough on Metal3 to break the ratio of its gate. The
# router draws them first, and the test then replays edits onto them.
COMPONENTS 3 ;
- load_jump sg13g2_buf_1 + PLACED ( 288000 3780 ) FS ;
- load_other sg13g2_buf_1 + PLACED ( 288000 11340 ) FS ;
- load_branch sg13g2_buf_1 + PLACED ( 288000 15120 ) N ;
END COMPONENTS

PINS 3 ;
- in_jump + NET jumped + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 500 4410 ) N ;
- in_other + NET other + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 500 11970 ) N ;
- in_branch + NET branched + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 500 15750 ) N ;
END PINS

NETS 3 ;
- jumped ( PIN in_jump ) ( load_jump A ) + USE SIGNAL ;
- other ( PIN in_other ) ( load_other A ) + USE SIGNAL ;
- branched ( PIN in_branch ) ( load_branch A ) + USE SIGNAL ;
END NETS

END DESIGN
