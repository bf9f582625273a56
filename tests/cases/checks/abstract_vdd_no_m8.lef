VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abstract_block
  FOREIGN abstract_block 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 17.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.8 0 10.824 0.084 ;
    END
  END clk
  PIN in_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.04 0 5.064 0.084 ;
    END
  END in_data
  PIN out_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.2 0 16.224 0.084 ;
    END
  END out_data
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4 1 6 16.28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1 10 20.6 12 ;
      LAYER M9 ;
        RECT 14 1 16 16.28 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V1 ;
      RECT 0 0 21.6 17.28 ;
    LAYER M2 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V2 ;
      RECT 0 0 21.6 17.28 ;
    LAYER M3 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V3 ;
      RECT 0 0 21.6 17.28 ;
    LAYER M4 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V4 ;
      RECT 0 0 21.6 17.28 ;
    LAYER M5 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V5 ;
      RECT 0 0 21.6 17.28 ;
    LAYER M6 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V6 ;
      RECT 0 0 21.6 17.28 ;
    LAYER M7 ;
      RECT 0 0 21.6 17.28 ;
    LAYER V7 ;
      RECT 0 0 21.6 17.28 ;
  END
END abstract_block

END LIBRARY
