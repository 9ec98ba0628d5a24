VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO trunk_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.024 1.1 ;
    END
  END A
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 9.7 9.5 10.0 ;
    END
  END VSS
  OBS
    LAYER M5 ;
      RECT 0 0 10 10 ;
    LAYER M6 ;
      RECT 0 0 10 9.5 ;
  END
END trunk_block

END LIBRARY
