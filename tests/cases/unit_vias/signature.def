VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unit_vias_signature ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 18900 ) ;
COMPONENTS 4 ;
    - src sg13g2_buf_1 + PLACED ( 960 0 ) N ;
    - _12_ sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - dst sg13g2_buf_1 + PLACED ( 8640 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 12480 0 ) N ;
END COMPONENTS
NETS 2 ;
    - a ( src X ) ( _12_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 3000 12000 ) ( 5000 12000 ) Via1_XX
      NEW Metal2 ( 5000 12000 ) ( 5000 15000 ) ;
    - y ( _12_ Y ) ( dst A ) ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 13000 12000 ) ( 15000 12000 ) Via1_XX
      NEW Metal2 ( 15000 12000 ) ( 15000 15000 ) ;
END NETS
END DESIGN
