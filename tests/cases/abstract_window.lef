# Self-test case of the abstract check: metal of another net left open in a pin window.
# A 2 x 2 um block whose supply rail on M1 straddles the south edge by 9 nm,
# with a via pad on M3 reaching 17 nm past it, and one signal pin on M5 whose
# wire runs on past the pin's inner end, drawn as more of the pin. A short
# wire of another net lies inside the window and is not shown.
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
     RECT  0.000 -0.023 2.000 2.023 ;
    LAYER M3 ;
     RECT  0.000 -0.023 2.000 2.023 ;
    LAYER M5 ;
     RECT  0.000 -0.023 0.850 2.023 ;
     RECT  1.174 -0.023 2.000 2.023 ;
     RECT  0.850 0.184 1.174 2.023 ;
  END
END top

END LIBRARY
