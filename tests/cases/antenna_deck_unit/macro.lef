VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO deck_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  SYMMETRY X Y R90 ;
  PIN IN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.9 0 10.1 0.2 ;
    END
  END IN
  PIN OWN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 14.9 0 15.1 0.2 ;
    END
  END OWN
  OBS
    LAYER Metal1 ;
      RECT 0 0.5 20 20 ;
    LAYER Metal2 ;
      RECT 0 0.5 20 20 ;
  END
END deck_block
END LIBRARY
