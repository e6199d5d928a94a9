VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_defined_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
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
  NEW Metal1 ( 5000 7000 ) Via1_YY
  NEW Metal2 ( 5000 5000 ) ( 5000 7000 )
  NEW Metal1 ( 5000 5000 ) Via1_XY
  NEW Metal1 ( 5000 3000 ) Via1_YY ;
END NETS
END DESIGN
