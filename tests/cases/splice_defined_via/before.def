VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_defined_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
- Via1_DEF_aaaa1dbf
  + RECT Metal1 ( -145 -105 ) ( 145 105 )
  + RECT Via1 ( -310 -385 ) ( -120 -195 )
  + RECT Via1 ( 100 -385 ) ( 290 -195 )
  + RECT Metal2 ( -360 -390 ) ( 340 -190 )
  + RECT Metal2 ( -100 -145 ) ( 100 145 ) ;
END VIAS
COMPONENTS 3 ;
- u_source splice_source + PLACED ( 4040 2500 ) N ;
- u_step splice_step + PLACED ( 4040 4500 ) N ;
- u_sink splice_sink + PLACED ( 4040 6500 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- walls
  + ROUTED Metal1 160 ( 4365 4400 ) ( 4365 5600 )
  NEW Metal1 160 ( 5560 4400 ) ( 5560 5600 )
  NEW Metal1 160 ( 4300 5380 ) ( 5700 5380 )
  NEW Metal1 160 ( 4300 4305 ) ( 5700 4305 )
  NEW Metal2 200 ( 4400 5250 ) ( 4400 8000 )
  NEW Metal2 200 ( 5600 5250 ) ( 5600 8000 ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
- n ( u_step A ) ( u_sink A ) ( u_source Y ) + USE SIGNAL
  + ROUTED Metal2 ( 5000 3000 ) ( 5000 5000 )
  NEW Metal1 ( 5000 7000 ) Via1_DC1T
  NEW Metal2 ( 5000 5000 ) ( 5000 7000 )
  NEW Metal1 ( 5000 5000 ) Via1_DEF_aaaa1dbf
  NEW Metal1 ( 5000 3000 ) Via1_DC1T ;
END NETS
END DESIGN
