# Deliberate test input for the floorplan check, not a design view.
# Outline of the slice with the few pins that the top cases connect.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO atc_slice
  CLASS BLOCK ;
  FOREIGN atc_slice 0 0 ;
  SIZE 104.544 BY 131.76 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 104.46 54.624 104.544 54.648 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 104.46 60.384 104.544 60.408 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 104.46 61.344 104.544 61.368 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 104.544 131.76 ;
  END
END atc_slice

END LIBRARY
