VERSION 5.8 ;
MACRO tjd
  SIZE 177.228 BY 137.43 ;
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  177.144 40.992 177.228 41.016 ;
    END
  END dec_valid
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.384 0.084 60.408 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 10 177.228 11 ;
    END
  END VDD
END tjd
END LIBRARY
