VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO CASE_PART
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90 BY 60 ;
  SYMMETRY X Y ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.00 0 40.26 0.26 ;
    END
  END clk_core
  PIN dump_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 50.00 0 50.26 0.26 ;
    END
  END dump_ready
  OBS
    LAYER Metal1 ;
      RECT 0 0 90 60 ;
    LAYER Metal2 ;
      RECT 0 0.5 90 60 ;
  END
END CASE_PART

END LIBRARY
