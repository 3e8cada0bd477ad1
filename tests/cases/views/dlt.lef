VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dlt
  FOREIGN dlt 0 0 ;
  CLASS BLOCK ;
  SIZE 12.5 BY 8.64 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.032 0.084 4.056 ;
    END
  END clk_core
  PIN clk_cmp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.184 0.084 5.208 ;
    END
  END clk_cmp
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.152 0.084 1.176 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.304 0.084 2.328 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.24 8.616 6.264 8.64 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.0 0.5 2.544 8.1 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.0 0.5 3.544 8.1 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 12.5 4 ;
     RECT 0 6 12.5 8.64 ;
     RECT 0 4 6 6 ;
     RECT 8 4 12.5 6 ;
  END
END dlt
END LIBRARY
