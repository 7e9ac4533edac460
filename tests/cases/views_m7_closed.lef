# Bad input for the views M7 check: the tool's closed abstract, whose M7
# obstruction covers the whole block and with it the kept tracks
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
     RECT  0 0 1.92 2.16 ;
  END
END sarnen_cpr
END LIBRARY
