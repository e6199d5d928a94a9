VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vias_antenna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
- u_small vias_gate_small + PLACED ( 2000 2000 ) N ;
- u_drive_small vias_drive + PLACED ( 12000 2000 ) N ;
- u_pair vias_gate_pair + PLACED ( 2000 8000 ) N ;
- u_drive_pair vias_drive + PLACED ( 12000 8000 ) N ;
- u_large vias_gate_large + PLACED ( 2000 14000 ) N ;
- u_drive_large vias_drive + PLACED ( 12000 14000 ) N ;
END COMPONENTS
NETS 3 ;
- small ( u_small A ) ( u_drive_small Y )
  + ROUTED Metal1 ( 2960 3890 ) Via1_YY
    NEW Metal2 ( 2960 3890 ) ( 12960 3890 )
    NEW Metal1 ( 12960 3890 ) Via1_YY ;
- pair ( u_pair A ) ( u_drive_pair Y )
  + ROUTED Metal1 ( 2960 8900 ) Via1_YY
    NEW Metal1 ( 2960 10900 ) Via1_YY
    NEW Metal2 ( 2960 8900 ) ( 2960 10900 )
    NEW Metal2 ( 2960 8900 ) ( 12960 8900 )
    NEW Metal2 ( 12960 8900 ) ( 12960 9890 )
    NEW Metal1 ( 12960 9890 ) Via1_YY ;
- large ( u_large A ) ( u_drive_large Y )
  + ROUTED Metal1 ( 2960 15890 ) Via1_YY
    NEW Metal2 ( 2960 15890 ) ( 12960 15890 )
    NEW Metal1 ( 12960 15890 ) Via1_YY ;
END NETS
END DESIGN
