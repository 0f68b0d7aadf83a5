# Pin comparison test input: the cut-down abstract with B0's pass-through reset
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mapcache
  FOREIGN mapcache 0 0 ;
  CLASS BLOCK ;
  SIZE 2916.82 BY 1830.51 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1451.46 0 1451.6 0.49 ;
    END
  END clk
  PIN pt_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 835.23 0.8 835.53 ;
    END
  END pt_rst_n
  PIN ftl0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  729.26 1830.02 729.4 1830.51 ;
    END
  END ftl0_req_valid
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2200.14 0 2200.28 0.49 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 50.88 2 52.48 ;
    END
  END VDD
END mapcache

END LIBRARY
