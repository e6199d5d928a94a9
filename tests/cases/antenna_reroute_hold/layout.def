VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_reroute_hold ;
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

# The tie nets of A_BIST_ADDR[6] and A_BIST_ADDR[7] braid with the pin access of A_ADDR[7] and A_ADDR[6] as the
# flow routed them on pktbuf_small. Several wire ends in the braid lie less than 0.31 um from another net, so a held
# wire that the router lengthens by half its width breaks the Metal2 spacing of 0.21 um there.
COMPONENTS 5 ;
- u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 43620 22680 ) FS ;
- tie_bist6 sg13g2_tielo + PLACED ( 239520 185220 ) FS ;
- tie_bist7 sg13g2_tielo + PLACED ( 236640 185220 ) FS ;
- drv_addr7 sg13g2_buf_1 + PLACED ( 242400 185220 ) FS ;
- drv_addr6 sg13g2_buf_1 + PLACED ( 232320 185220 ) FS ;
END COMPONENTS

NETS 4 ;
- bist_addr6 ( u_mem A_BIST_ADDR[6] ) ( tie_bist6 L_LO ) + USE SIGNAL
  + ROUTED Metal2 ( 236540 141330 0 ) ( * 141960 )
  NEW Metal2 ( 236540 141960 ) ( 236640 * )
  NEW Metal2 ( 236640 141960 ) ( * 142380 )
  NEW Metal2 ( 236160 142380 ) ( 236640 * )
  NEW Metal3 ( 236160 180180 ) ( 240960 * )
  NEW Metal2 ( 240960 180180 ) ( * 188160 )
  NEW Metal2 ( 236160 142380 ) ( * 180180 )
  NEW Metal2 ( 236160 180180 ) Via2_YX
  NEW Metal2 ( 240960 180180 ) Via2_YX
  NEW Metal1 ( 240960 188160 ) Via1_XY ;
- bist_addr7 ( u_mem A_BIST_ADDR[7] ) ( tie_bist7 L_LO ) + USE SIGNAL
  + ROUTED Metal2 ( 237120 143220 ) ( * 151200 )
  NEW Metal2 ( 237120 143220 ) ( 237600 * )
  NEW Metal2 ( 237600 141330 0 ) ( * 143220 )
  NEW Metal2 ( 237120 151200 ) ( 238080 * )
  NEW Metal2 ( 238080 151200 ) ( * 188160 )
  NEW Metal1 ( 238080 188160 ) Via1_XY ;
- addr7 ( u_mem A_ADDR[7] ) ( drv_addr7 X ) + USE SIGNAL
  + ROUTED Metal2 ( 237050 141330 0 ) ( * 142800 )
  NEW Metal2 ( 236640 142800 ) ( 237050 * )
  NEW Metal2 ( 236640 142800 ) ( * 176400 )
  NEW Metal3 ( 236640 176400 ) ( 243840 * )
  NEW Metal2 ( 243840 176400 ) ( * 186060 )
  NEW Metal2 ( 236640 176400 ) Via2_YX
  NEW Metal2 ( 243840 176400 ) Via2_YX
  NEW Metal1 ( 243840 186060 ) Via1_YY ;
- addr6 ( u_mem A_ADDR[6] ) ( drv_addr6 X ) + USE SIGNAL
  + ROUTED Metal2 ( 236030 141330 0 ) ( * 141960 )
  NEW Metal2 ( 235200 141960 ) ( 236030 * )
  NEW Metal2 ( 235200 141960 ) ( * 172200 )
  NEW Metal3 ( 233760 172200 ) ( 235200 * )
  NEW Metal2 ( 233760 172200 ) ( * 186060 )
  NEW Metal2 ( 235200 172200 ) Via2_YX
  NEW Metal2 ( 233760 172200 ) Via2_YX
  NEW Metal1 ( 233760 186060 ) Via1_YY ;
END NETS

END DESIGN
