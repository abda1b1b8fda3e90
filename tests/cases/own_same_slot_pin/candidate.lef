VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_part
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.4 0 5.424 0.5 ;
    END
  END clk_core
  PIN pc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.144 0 6.168 0.5 ;
    END
  END pc_data[0]
  PIN rel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.3 4.323 10.8 4.347 ;
    END
  END rel_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.694 9.72 2.982 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  1.08 1.08 9.72 9.72 ;
  END
END tiny_part

END LIBRARY
