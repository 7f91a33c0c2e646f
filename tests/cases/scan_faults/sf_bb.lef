VERSION 5.8 ;
MACRO sf_bb
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN I
    DIRECTION INPUT ;
  END I
  PIN I2
    DIRECTION INPUT ;
  END I2
  PIN O
    DIRECTION OUTPUT ;
  END O
END sf_bb
END LIBRARY
