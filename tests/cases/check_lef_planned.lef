# ---------------------------------------------------------------------------
# check_lef_planned.lef  Stale abstract of the planned outline, one pin short
# ---------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mopti_pse
  FOREIGN mopti_pse 0 0 ;
  CLASS BLOCK ;
  SIZE 136 BY 204 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  19.28 17 21.28 33 ;
    END
    PORT
      LAYER M9 ;
        RECT  29.28 17 31.28 33 ;
    END
  END VDD
  PIN axi_araddr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  135.931 61.28 136 61.312 ;
    END
  END axi_araddr[0]
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.8 0.069 76.832 ;
    END
  END cmd_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.02 0 58.044 0.084 ;
    END
  END scan_in[0]
  OBS
    LAYER M1 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M2 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M3 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M4 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M5 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M6 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M7 ;
     RECT  0 0 46.9 204 ;
     RECT  61.9 0 136 204 ;
     RECT  46.9 0 61.9 94.5 ;
     RECT  46.9 109.5 61.9 204 ;
    LAYER M8 ;
     RECT  0 0 136 204 ;
    LAYER M9 ;
     RECT  0 0 136 204 ;
  END
END mopti_pse
END LIBRARY
