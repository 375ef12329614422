VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO outline_over
  FOREIGN outline_over 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 16.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 16.128 5.412 16.212 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.3 -0.009 2.9 16.209 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 -0.023 10.8 16.223 ;
    LAYER M9 ;
     RECT  2.9 0 10.8 16.2 ;
  END
END outline_over

END LIBRARY
