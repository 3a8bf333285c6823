VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.5 LAYER Metal3 ;
    ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 40.00 60.00 40.20 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.5 LAYER Metal3 ;
    ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 36.64 60.00 36.84 ;
    END
  END d
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 46.72 60.00 46.92 ;
    END
  END spare
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.5 LAYER Metal3 ;
    ANTENNADIFFAREA 0.6 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 10.00 60.00 10.20 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  5.00 42.00 55.00 47.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  45.00 5.00 55.00 45.00 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
     POLYGON  40 0 40 30 0 30 0 50 60 50 60 0 ;
    LAYER Metal3 ;
     RECT  40 0 60 30 ;
     RECT  0 30 60 50 ;
  END
END small_block

END LIBRARY
