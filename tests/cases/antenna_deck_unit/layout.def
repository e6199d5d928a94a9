VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_deck_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 80000 ) ;
COMPONENTS 2 ;
- blk deck_block + FIXED ( 50000 50000 ) N ;
- drv sg13g2_buf_1 + PLACED ( 560495 0 ) N ;
END COMPONENTS
NETS 1 ;
- n_in ( drv X ) ( blk IN )
  + ROUTED Metal2 ( 60000 50100 ) ( * 40000 ) Via2_YX
  NEW Metal3 ( 60000 40000 ) ( 560000 * ) Via3_XY
  NEW Metal4 ( 560000 40000 ) ( * 38000 ) Via3_XY
  NEW Metal3 ( 560000 38000 ) ( 562000 * ) Via2_YX
  NEW Metal2 ( 562000 38000 ) ( * 1800 ) Via1_XY ;
END NETS
END DESIGN
