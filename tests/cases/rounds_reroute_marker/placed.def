VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rounds_reroute_marker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 FS DO 100 BY 1 STEP 480 0 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal2 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal3 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal3 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal4 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal4 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal5 ;
TRACKS Y 210 DO 71 STEP 420 LAYER Metal5 ;
GCELLGRID X 0 DO 9 STEP 7200 ;
GCELLGRID Y 0 DO 5 STEP 7200 ;

# Three long nets between pairs of buffers. The router draws them first, and the test then adds the round's edits.
COMPONENTS 6 ;
- drv_jump sg13g2_buf_1 + PLACED ( 9600 3780 ) FS ;
- load_jump sg13g2_buf_1 + PLACED ( 48000 3780 ) FS ;
- drv_other sg13g2_buf_1 + PLACED ( 9600 11340 ) FS ;
- load_other sg13g2_buf_1 + PLACED ( 48000 11340 ) FS ;
- drv_branch sg13g2_buf_1 + PLACED ( 9600 15120 ) N ;
- load_branch sg13g2_buf_1 + PLACED ( 48000 15120 ) N ;
END COMPONENTS

NETS 3 ;
- jumped ( drv_jump X ) ( load_jump A ) + USE SIGNAL ;
- other ( drv_other X ) ( load_other A ) + USE SIGNAL ;
- branched ( drv_branch X ) ( load_branch A ) + USE SIGNAL ;
END NETS

END DESIGN
