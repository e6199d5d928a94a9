VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN owner_enclosure ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26000 8000 ) ;
GCELLGRID X 0 DO 5 STEP 6500 ;
GCELLGRID Y 0 DO 3 STEP 4000 ;
COMPONENTS 6 ;
- u_spare owner_pin_narrow + PLACED ( 2000 2000 ) N ;
- u_boxed owner_pin_narrow + PLACED ( 6000 2000 ) N ;
- u_wide owner_pin_wide + PLACED ( 10000 2000 ) N ;
- u_gate owner_pin_gate + PLACED ( 14000 2000 ) N ;
- u_notch owner_pin_wide + PLACED ( 18000 2000 ) N ;
- u_flagged owner_pin_wide + PLACED ( 22000 2000 ) N ;
END COMPONENTS
NETS 8 ;
- spare ( u_spare A )
  + ROUTED Metal1 ( 2960 3890 ) Via1_XX
    NEW Metal2 ( 2960 3890 ) ( 3380 3890 ) ( * 3610 ) ;
- boxed ( u_boxed A )
  + ROUTED Metal1 ( 6960 3890 ) Via1_XX
    NEW Metal2 ( 6960 3890 ) ( 7380 3890 ) ( * 3610 ) ;
- wide ( u_wide A )
  + ROUTED Metal1 ( 10960 3890 ) Via1_XX
    NEW Metal2 ( 10960 3890 ) ( 11380 3890 ) ( * 3610 ) ;
- gate ( u_gate A )
  + ROUTED Metal1 ( 14960 3890 ) Via1_XX
    NEW Metal2 ( 14960 3890 ) ( 15760 3890 ) ;
- notch ( u_notch A )
  + ROUTED Metal1 ( 18960 3890 ) Via1_XX
    NEW Metal2 ( 18960 3890 ) ( 18560 3890 ) ( * 3610 ) ;
- flagged ( u_flagged A )
  + ROUTED Metal1 ( 22960 3890 ) Via1_XX
    NEW Metal2 ( 22960 3890 ) ( 22960 4690 ) ;
- stub
  + ROUTED Metal3 ( 23460 3890 ) ( 23660 3890 ) ;
- walls
  + ROUTED Metal2 ( 2060 4590 ) ( 3860 4590 )
    NEW Metal2 ( 2060 3190 ) ( 3860 3190 )
    NEW Metal2 ( 3810 3390 ) ( 3810 4390 )
    NEW Metal2 ( 2110 3390 ) ( 2110 4390 )
    NEW Metal2 ( 6060 4590 ) ( 7860 4590 )
    NEW Metal2 ( 6060 3190 ) ( 7860 3190 )
    NEW Metal2 ( 7810 3390 ) ( 7810 4390 )
    NEW Metal2 ( 6160 3390 ) ( 6160 4390 )
    NEW Metal2 ( 10060 4590 ) ( 11860 4590 )
    NEW Metal2 ( 10060 3190 ) ( 11860 3190 )
    NEW Metal2 ( 11810 3390 ) ( 11810 4390 )
    NEW Metal2 ( 10160 3390 ) ( 10160 4390 )
    NEW Metal2 ( 18060 4590 ) ( 19860 4590 )
    NEW Metal2 ( 18060 3190 ) ( 19860 3190 )
    NEW Metal2 ( 19810 3390 ) ( 19810 4390 )
    NEW Metal2 ( 18110 3390 ) ( 18110 4390 ) ;
END NETS
END DESIGN
