VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO CASE_RAM
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 45 ;
  SYMMETRY X Y R90 ;
  PIN A_ADDR
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.00 0 40.26 0.26 ;
    END
  END A_ADDR
  PIN A_DOUT
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 80.00 0 80.26 0.26 ;
    END
  END A_DOUT
  OBS
    LAYER Metal1 ;
      RECT 0 0 120 45 ;
    LAYER Metal2 ;
      RECT 0 0.5 120 45 ;
    LAYER Metal3 ;
      RECT 0 0 120 45 ;
    LAYER Metal4 ;
      RECT 0 0 120 45 ;
  END
END CASE_RAM

END LIBRARY
