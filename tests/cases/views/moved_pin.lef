VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cdu_partition
  FOREIGN cdu_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 30.24 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  14.9 29.52 15.1 30.24 ;
    END
  END clk_core
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  9.9 0 10.1 0.72 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  21.9 0 22.1 0.72 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  21.9 29.52 22.1 30.24 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4 1.12 6 29.12 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  24 1.12 26 29.12 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 30 30.24 ;
    LAYER Metal2 ;
      RECT  0 0 30 30.24 ;
    LAYER Metal4 ;
      RECT  0.5 1 29.5 29.24 ;
    LAYER TopMetal1 ;
      RECT  7 1 23 29.24 ;
  END
END cdu_partition

END LIBRARY
