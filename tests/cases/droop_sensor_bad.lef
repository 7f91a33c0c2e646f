# ============================================================================
# droop_sensor_bad.lef
# Sensor abstract with planted faults, a deliberate test input
# ============================================================================

# Deliberate test input for check_sensor_views.py --expect-fail. The clk pin
# is on M3, which the macro blocks, code[0] is half a track off, and the M4
# obstruction covers only the south half of the macro.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_sensor 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 0.000 3.000 0.240 ;
    END
  END threshold[0]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 0.000 3.960 0.240 ;
    END
  END threshold[1]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 0.000 4.920 0.240 ;
    END
  END threshold[2]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 0.000 5.880 0.240 ;
    END
  END threshold[3]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 0.000 6.840 0.240 ;
    END
  END threshold[4]
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 0.000 7.800 0.240 ;
    END
  END threshold[5]
  PIN threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 0.000 8.760 0.240 ;
    END
  END threshold[6]
  PIN threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.696 0.000 9.720 0.240 ;
    END
  END threshold[7]
  PIN mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.656 0.000 10.680 0.240 ;
    END
  END mode
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 0.000 11.640 0.240 ;
    END
  END enable
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 13.536 0.000 13.560 0.240 ;
    END
  END clk
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.480 0.000 15.504 0.240 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.416 0.000 16.440 0.240 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.376 0.000 17.400 0.240 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.336 0.000 18.360 0.240 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.296 0.000 19.320 0.240 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.256 0.000 20.280 0.240 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.216 0.000 21.240 0.240 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.176 0.000 22.200 0.240 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.136 0.000 23.160 0.240 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.096 0.000 24.120 0.240 ;
    END
  END code[9]
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.056 0.000 25.080 0.240 ;
    END
  END code_valid
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.016 0.000 26.040 0.240 ;
    END
  END alarm
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.864 30.000 5.152 ;
        RECT 0.000 11.840 30.000 12.128 ;
        RECT 0.000 18.816 30.000 19.104 ;
        RECT 0.000 25.856 30.000 26.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.248 30.000 5.536 ;
        RECT 0.000 12.224 30.000 12.512 ;
        RECT 0.000 19.200 30.000 19.488 ;
        RECT 0.000 26.240 30.000 26.528 ;
    END
  END VSS
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.760 0.000 6.304 30.000 ;
        RECT 11.712 0.000 12.256 30.000 ;
        RECT 17.728 0.000 18.272 30.000 ;
        RECT 23.744 0.000 24.288 30.000 ;
    END
  END VDD_SNS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 15.000 ;
  END
END droop_sensor

END LIBRARY
