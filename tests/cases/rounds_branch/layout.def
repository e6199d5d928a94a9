VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rounds_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 230000 ) ;
ROW ROW_0 CoreSite 20160 185220 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 189000 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 192780 FS DO 900 BY 1 STEP 480 0 ;
TRACKS X 480 DO 999 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 547 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 999 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 547 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 999 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 547 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 999 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 547 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 999 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 547 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 210 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 100 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 120 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 57 STEP 4000 LAYER TopMetal2 ;
GCELLGRID X 0 DO 66 STEP 7200 ;
GCELLGRID Y 0 DO 31 STEP 7200 ;

# din detours along the macro edge on the Metal3 track next to addr, as a congested route does, and has a diode
# that the antenna planner placed in the row above its pin but no wire to it yet.
COMPONENTS 4 ;
- u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 43620 22680 ) FS ;
- drv_din sg13g2_buf_1 + PLACED ( 399840 185220 ) FS ;
- drv_addr sg13g2_buf_1 + PLACED ( 335520 185220 ) FS ;
- lihir_antenna_1_0 sg13g2_antennanp + PLACED ( 420480 185220 ) FS ;
END COMPONENTS

NETS 2 ;
- din ( u_mem A_DIN[28] ) ( drv_din X ) ( lihir_antenna_1_0 A ) + USE SIGNAL
  + ROUTED Metal2 ( 423120 141330 0 ) ( * 141960 )
  NEW Metal2 ( 423120 141960 ) ( 423360 * )
  NEW Metal2 ( 423360 141960 ) ( * 147420 )
  NEW Metal3 ( 332640 147420 ) ( 423360 * )
  NEW Metal2 ( 332640 147420 ) ( * 180180 )
  NEW Metal3 ( 332640 180180 ) ( 401280 * )
  NEW Metal2 ( 401280 180180 ) ( * 186060 )
  NEW Metal2 ( 423360 147420 ) Via2_YX
  NEW Metal2 ( 332640 147420 ) Via2_YX
  NEW Metal2 ( 332640 180180 ) Via2_YX
  NEW Metal2 ( 401280 180180 ) Via2_YX
  NEW Metal1 ( 401280 186060 ) Via1_YY ;
- addr ( u_mem A_DIN[27] ) ( drv_addr X ) + USE SIGNAL
  + ROUTED Metal2 ( 411880 141330 0 ) ( * 141960 )
  NEW Metal2 ( 411840 141960 ) ( 411880 * )
  NEW Metal2 ( 411840 141960 ) ( * 147840 )
  NEW Metal3 ( 336960 147840 ) ( 411840 * )
  NEW Metal2 ( 336960 147840 ) ( * 186060 )
  NEW Metal2 ( 411840 147840 ) Via2_YX
  NEW Metal2 ( 336960 147840 ) Via2_YX
  NEW Metal1 ( 336960 186060 ) Via1_YY ;
END NETS

END DESIGN
