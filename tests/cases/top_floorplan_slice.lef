# Outline of oce_slice with its supply pins on M6, for the top floorplan cases.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO oce_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN oce_slice 0 0 ;
  SIZE 170.016 BY 141.750 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 1.000 168.016 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 3.700 168.016 3.988 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 170.016 141.750 ;
    LAYER M6 ;
      RECT 0 6.000 170.016 141.750 ;
  END
END oce_slice
END LIBRARY
