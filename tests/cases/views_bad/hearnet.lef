VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hearnet
  FOREIGN hearnet 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk_line
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  10 0 10.2 0.72 ;
    END
  END clk_line
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  20 0 20.2 0.72 ;
    END
  END clk_ring
  PIN clk_scan
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  30 0 30.2 0.72 ;
    END
  END clk_scan
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  40 0 40.2 0.72 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  44 0 44.2 0.72 ;
    END
  END scan_en
  PIN sb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30 0.72 30.2 ;
    END
  END sb_valid
  PIN sb_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 33.36 0.72 33.56 ;
    END
  END sb_data[0]
  PIN coef_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 40 100 40.2 ;
    END
  END coef_ready
  PIN coef_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40 0.72 40.2 ;
    END
  END coef_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 0 23 3 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  20 77 23 80 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 0 63 3 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  60 77 63 80 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 80 ;
    LAYER Metal2 ;
     RECT  0 0 100 80 ;
    LAYER Metal3 ;
     RECT  0 0 100 80 ;
    LAYER Metal4 ;
     RECT  0 0 100 80 ;
    LAYER Metal5 ;
     RECT  0 0 100 80 ;
    LAYER TopMetal1 ;
     RECT  20 3 23 77 ;
     RECT  60 3 63 77 ;
  END
END hearnet
END LIBRARY
