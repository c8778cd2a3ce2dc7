# Abstract with a truncated pin rectangle
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rfe
  FOREIGN rfe 0 0 ;
  CLASS BLOCK ;
  SIZE 166.536 BY 249.75 ;
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 0 92.904 0.192 ;
    END
  END scan_en
  PIN snap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 79.68 0.256 79.712 ;
    END
  END snap_data[0]
  # The rectangle of snap_data[1] has lost its upper y coordinate.
  PIN snap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.064 0.192 ;
    END
  END snap_data[1]
  PIN snap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 170.816 0.256 170.848 ;
    END
  END snap_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  164.416 1.071 164.448 248.679 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  164.48 1.071 164.512 248.679 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 166.536 249.75 ;
  END
END rfe

END LIBRARY
