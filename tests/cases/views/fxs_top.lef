VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fxs_top
  FOREIGN fxs_top 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk_hi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.988 0.000 1.012 0.192 ;
    END
  END clk_hi
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 0.000 2.012 0.192 ;
    END
  END rst_n
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 0.000 3.012 0.192 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 0.000 4.012 0.192 ;
    END
  END in_data[1]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 9.808 3.012 10.000 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 9.808 4.012 10.000 ;
    END
  END out_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.000 0 3.600 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.000 0 7.600 10 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 10 ;
  END
END fxs_top

END LIBRARY
