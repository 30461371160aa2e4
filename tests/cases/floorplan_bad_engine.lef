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
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 42.0 100.0 42.2 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 44.0 100.0 44.2 ;
    END
  END scan_out[0]
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 80 ;
  END
END azc_engine

END LIBRARY
