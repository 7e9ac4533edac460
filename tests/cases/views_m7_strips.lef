# Bad input for the views M7 check: one M7 obstruction over each pair of the
# block's tracks. Each strip is 0.096 um wide, so the kept track beside it
# needs 0.072 um of spacing and has 0.032 um.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sarnen_cpr
  FOREIGN sarnen_cpr 0 0 ;
  CLASS BLOCK ;
  SIZE 1.92 BY 2.16 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0.064 0.054 0.096 2.106 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  1.024 0.054 1.056 2.106 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 1.92 2.16 ;
    LAYER M6 ;
     RECT  0 0 1.92 2.16 ;
    LAYER M7 ;
     RECT  0.000 0 0.096 2.16 ;
     RECT  0.192 0 0.288 2.16 ;
     RECT  0.384 0 0.480 2.16 ;
     RECT  0.576 0 0.672 2.16 ;
     RECT  0.768 0 0.864 2.16 ;
     RECT  0.960 0 1.056 2.16 ;
     RECT  1.152 0 1.248 2.16 ;
     RECT  1.344 0 1.440 2.16 ;
     RECT  1.536 0 1.632 2.16 ;
     RECT  1.728 0 1.824 2.16 ;
  END
END sarnen_cpr
END LIBRARY
