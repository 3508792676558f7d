VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 60 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.48 59.2 10.68 60 ;
    END
  END a
  PIN c
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  39.2 30.0 40 30.2 ;
    END
  END c
  OBS
    LAYER Metal1 ;
     RECT  1.0 0 39.0 60 ;
    LAYER Metal5 ;
     RECT  1.0 0.34 39.0 1.34 ;
     RECT  1.0 2.02 39.0 3.02 ;
     RECT  1.0 1.34 39.0 2.02 ;
  END
END blk

END LIBRARY
