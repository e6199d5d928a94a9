VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_deck_sram ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 170000 ) ;

# Every SRAM net runs 230 um of Metal3 from the pin side. n_low reaches its driver on Metal3, the others only
# through a Metal4 hop at the far end, as n_cell does for the input of load_cell.
COMPONENTS 7 ;
- u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 40000 40000 ) N ;
- drv_high sg13g2_buf_1 + PLACED ( 280155 0 ) N ;
- drv_low sg13g2_buf_1 + PLACED ( 313875 0 ) N ;
- drv_diode_pin sg13g2_buf_1 + PLACED ( 347595 0 ) N ;
- drv_diode_far sg13g2_buf_1 + PLACED ( 442675 0 ) N ;
- drv_cell sg13g2_buf_1 + PLACED ( 235975 0 ) N ;
- load_cell sg13g2_buf_1 + PLACED ( 10000 0 ) N ;
END COMPONENTS

NETS 5 ;
- n_high ( drv_high X ) ( u_mem A_DIN[1] )
  + ROUTED Metal2 ( 54660 40130 ) ( * 30000 ) Via2_YX
  NEW Metal3 ( 54660 30000 ) ( 284660 * ) Via3_XY
  NEW Metal4 ( 284660 30000 ) ( * 28000 ) Via3_XY
  NEW Metal3 ( 284660 28000 ) ( 281660 * ) Via2_YX
  NEW Metal2 ( 281660 28000 ) ( * 1800 ) Via1_XY ;
- n_low ( drv_low X ) ( u_mem A_DIN[4] )
  + ROUTED Metal2 ( 88380 40130 ) ( * 26000 ) Via2_YX
  NEW Metal3 ( 88380 26000 ) ( 315380 * ) Via2_YX
  NEW Metal2 ( 315380 26000 ) ( * 1800 ) Via1_XY ;
- n_diode_pin ( drv_diode_pin X ) ( u_mem A_DIN[7] )
  + ROUTED Metal2 ( 122100 40130 ) ( * 22000 ) Via2_YX
  NEW Metal3 ( 122100 22000 ) ( 352100 * ) Via3_XY
  NEW Metal4 ( 352100 22000 ) ( * 20000 ) Via3_XY
  NEW Metal3 ( 352100 20000 ) ( 349100 * ) Via2_YX
  NEW Metal2 ( 349100 20000 ) ( * 1800 ) Via1_XY ;
- n_diode_far ( drv_diode_far X ) ( u_mem A_DIN[10] )
  + ROUTED Metal2 ( 217180 40130 ) ( * 18000 ) Via2_YX
  NEW Metal3 ( 217180 18000 ) ( 447180 * ) Via3_XY
  NEW Metal4 ( 447180 18000 ) ( * 16000 ) Via3_XY
  NEW Metal3 ( 447180 16000 ) ( 444180 * ) Via2_YX
  NEW Metal2 ( 444180 16000 ) ( * 1800 ) Via1_XY ;
- n_cell ( drv_cell X ) ( load_cell A )
  + ROUTED Metal2 ( 10480 2095 ) Via1_XY
  NEW Metal2 ( 10480 2095 ) ( * 12000 ) Via2_YX
  NEW Metal3 ( 10480 12000 ) ( 240480 * ) Via3_XY
  NEW Metal4 ( 240480 12000 ) ( * 10000 ) Via3_XY
  NEW Metal3 ( 240480 10000 ) ( 237480 * ) Via2_YX
  NEW Metal2 ( 237480 10000 ) ( * 1800 ) Via1_XY ;
END NETS

END DESIGN
