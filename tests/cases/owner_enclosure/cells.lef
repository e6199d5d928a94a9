VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO owner_pin_narrow
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.88 1.39 1.04 2.39 ;
    END
  END A
END owner_pin_narrow

MACRO owner_pin_wide
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.76 1.39 1.16 2.39 ;
    END
  END A
END owner_pin_wide

MACRO owner_pin_gate
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0024 ;
    PORT
      LAYER Metal1 ;
        RECT 0.76 1.39 1.16 2.39 ;
    END
  END A
END owner_pin_gate

END LIBRARY
