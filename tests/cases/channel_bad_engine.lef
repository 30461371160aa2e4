VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO azc_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 40.0 100.0 40.2 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 2 100 78 ;
    LAYER Metal5 ;
      RECT 0 2 100 78 ;
  END
END azc_engine

END LIBRARY
