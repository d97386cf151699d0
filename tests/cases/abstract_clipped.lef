# Self-test case of the abstract check: obstructions clipped at the die edge.
# A 2 x 2 um block whose supply rail on M1 straddles the south edge by 9 nm,
# with a via pad on M3 reaching 17 nm past it, and one signal pin on M5.
# The obstructions stop at the die edge, so the rail and the pad stand
# uncovered past it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO top
  FOREIGN top 0 0 ;
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 0.000 1.024 0.084 ;
      LAYER M5 ;
        RECT  1.000 0.084 1.024 0.150 ;
    END
  END a
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 2.000 2.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 2.000 2.000 ;
    LAYER M5 ;
     RECT  0.000 0.000 0.850 2.000 ;
     RECT  1.174 0.000 2.000 2.000 ;
     RECT  0.850 0.184 1.174 2.000 ;
  END
END top

END LIBRARY
