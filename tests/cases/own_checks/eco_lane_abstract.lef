VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wfe_lane
  FOREIGN wfe_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 110.808 BY 137.97 ;
  PIN bc_config
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 0 44.952 0.084 ;
    END
  END bc_config
  PIN bc_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.992 0 47.016 0.084 ;
    END
  END bc_key[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.26 0 55.278 0.038 ;
    END
  END clk
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.98 0 1.998 0.038 ;
    END
  END res_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 136.293 110.268 136.581 ;
        RECT  0.54 130.893 110.268 131.181 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 135.909 110.268 136.197 ;
        RECT  0.54 130.509 110.268 130.797 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 110.808 137.97 ;
    LAYER LVTP ;
     RECT  0 0 110.808 137.97 ;
    LAYER M1 ;
     RECT  0 0 110.808 137.97 ;
  END
END wfe_lane
END LIBRARY
