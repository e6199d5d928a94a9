VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO splice_source
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 1.0 ;
  SYMMETRY X Y ;
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.81 0.2 1.11 0.8 ;
    END
  END Y
END splice_source

MACRO splice_step
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 1.0 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.585 0.065 1.26 0.62 ;
    END
  END A
END splice_step

MACRO splice_sink
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 1.0 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.81 0.2 1.11 0.8 ;
    END
  END A
END splice_sink

END LIBRARY
