# ----------------------------------------------------------------------------
# views_block_small.lef
# Small davao_scu abstract that the LEF read-back passes
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO davao_scu
  FOREIGN davao_scu 0 0 ;
  CLASS BLOCK ;
  SIZE 0.96 BY 1.08 ;
  PIN bclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.528 0.084 0.552 ;
    END
  END bclk
  PIN core0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.492 0.996 0.516 1.08 ;
    END
  END core0_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0 0.1 0.032 0.98 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  0.064 0.1 0.096 0.98 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 0.96 1.08 ;
    LAYER M2 ;
     RECT  0 0 0.96 1.08 ;
    LAYER M3 ;
     RECT  0 0 0.96 1.08 ;
    LAYER M4 ;
     RECT  0 0 0.96 1.08 ;
    LAYER M5 ;
     RECT  0 0 0.96 1.08 ;
    LAYER M6 ;
     RECT  0 0 0.96 1.08 ;
    LAYER M7 ;
     RECT  0 0 0.096 1.08 ;
     RECT  0.192 0 0.288 1.08 ;
     RECT  0.384 0 0.48 1.08 ;
     RECT  0.576 0 0.672 1.08 ;
     RECT  0.768 0 0.864 1.08 ;
  END
END davao_scu

END LIBRARY
