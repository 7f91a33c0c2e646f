# Deliberate test input for the floorplan check, not a design view.
# The sensor's M4 obstruction covers only its south half.
# check: sensor_keepout
# level: atc_top
# def: good_top.def
# args: --slice-lef tests/cases/floorplan/atc_slice_outline.lef --lef tests/cases/floorplan/top_sensor_blockage.lef
# base: good_top.def

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_sensor
  CLASS BLOCK ;
  FOREIGN droop_sensor 0 0 ;
  SIZE 30.000 BY 30.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 14.976 0.000 15.000 0.240 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 30.000 30.000 ;
    LAYER M2 ;
      RECT 0 0 30.000 30.000 ;
    LAYER M3 ;
      RECT 0 0 30.000 30.000 ;
    LAYER M4 ;
      RECT 0 0 30.000 15.000 ;
  END
END droop_sensor

END LIBRARY
