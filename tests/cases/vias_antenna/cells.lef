VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vias_gate_small
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0025 ;
    PORT
      LAYER Metal1 ;
        RECT 0.76 1.39 1.16 2.39 ;
    END
  END A
END vias_gate_small

MACRO vias_gate_pair
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.006 ;
    PORT
      LAYER Metal1 ;
        RECT 0.76 0.40 1.16 3.40 ;
    END
  END A
END vias_gate_pair

MACRO vias_gate_large
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.05 ;
    PORT
      LAYER Metal1 ;
        RECT 0.76 1.39 1.16 2.39 ;
    END
  END A
END vias_gate_large

MACRO vias_drive
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 ;
    PORT
      LAYER Metal1 ;
        RECT 0.76 1.39 1.16 2.39 ;
    END
  END Y
END vias_drive

END LIBRARY
