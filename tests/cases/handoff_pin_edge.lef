# ============================================================================
# handoff_pin_edge.lef  ready_out moved to the west edge
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_block
  FOREIGN handoff_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 9.6 2.012 10 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 9.6 3.012 10 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 9.6 4.012 10 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 9.6 5.012 10 ;
    END
  END data_out[1]
  PIN ready_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.988 0.4 4.012 ;
    END
  END ready_out
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.988 0.4 8.012 ;
    END
  END clk
  PIN valid_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.4 6.012 ;
    END
  END valid_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  8.0 0.5 8.12 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  8.5 0.5 8.62 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 10 ;
    LAYER M2 ;
     RECT  0 0 10 10 ;
    LAYER M3 ;
     RECT  0 0 10 10 ;
    LAYER M4 ;
     RECT  0 0 10 10 ;
    LAYER M5 ;
     RECT  0 0 10 10 ;
  END
END handoff_block

END LIBRARY
