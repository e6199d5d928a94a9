VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 2000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.16 ;
  SPACING 0.18 ;
  SPACING 0.25 RANGE 1.0 10.0 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00 10.00
  WIDTH 0.00 0.21 0.21 0.21
  WIDTH 0.39 0.21 0.24 0.24
  WIDTH 10.0 0.21 0.24 0.45 ;
END Metal2

END LIBRARY
