VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sce_top
  FOREIGN sce_top 0 0 ;
  CLASS BLOCK ;
  SIZE 439.02 BY 447.66 ;
  PIN load_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 180.12 0.192 180.144 ;
    END
  END load_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  224.2 1.071 225.8 237.94 ;
        RECT  24.2 1.071 25.8 446.589 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 439.02 447.66 ;
    LAYER M9 ;
     RECT  0 0 439.02 447.66 ;
  END
END sce_top

END LIBRARY
