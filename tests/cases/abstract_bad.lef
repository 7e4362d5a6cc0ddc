# ----------------------------------------------------------------------------
# abstract_bad.lef
# Whole-die obstruction and a supply port in the keep-out
# ----------------------------------------------------------------------------

VERSION 5.8 ;
MACRO lka_top
  CLASS BLOCK ;
  SIZE 209.25 BY 161.46 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  21.5 17 23.5 33 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  24.5 67 26.5 83 ;
    END
    PORT
      LAYER M9 ;
        RECT  190 10 192 20 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 209.25 161.46 ;
  END
END lka_top
END LIBRARY
