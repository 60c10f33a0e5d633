# ============================================================================
# ir_block_feed.lef  Test blocks with M5 supply straps for the IR solver
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ir_feed_strap
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 21.6 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.540  0.600  3.660 21.000 ;
        RECT  9.540  0.600  9.660 21.000 ;
        RECT 15.540  0.600 15.660 21.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  6.540  0.600  6.660 21.000 ;
        RECT 12.540  0.600 12.660 21.000 ;
        RECT 18.540  0.600 18.660 21.000 ;
    END
  END VSS
END ir_feed_strap

MACRO ir_feed_pieces
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 21.6 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.540  0.600  3.660  6.000 ;
        RECT  3.540  6.200  3.660 11.400 ;
        RECT  3.540 11.600  3.660 17.000 ;
        RECT  3.540 17.200  3.660 21.000 ;
        RECT  9.540  0.600  9.660  6.000 ;
        RECT  9.540  6.200  9.660 11.400 ;
        RECT  9.540 11.600  9.660 17.000 ;
        RECT  9.540 17.200  9.660 21.000 ;
        RECT 15.540  0.600 15.660  6.000 ;
        RECT 15.540  6.200 15.660 11.400 ;
        RECT 15.540 11.600 15.660 17.000 ;
        RECT 15.540 17.200 15.660 21.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  6.540  0.600  6.660  6.000 ;
        RECT  6.540  6.200  6.660 11.400 ;
        RECT  6.540 11.600  6.660 17.000 ;
        RECT  6.540 17.200  6.660 21.000 ;
        RECT 12.540  0.600 12.660  6.000 ;
        RECT 12.540  6.200 12.660 11.400 ;
        RECT 12.540 11.600 12.660 17.000 ;
        RECT 12.540 17.200 12.660 21.000 ;
        RECT 18.540  0.600 18.660  6.000 ;
        RECT 18.540  6.200 18.660 11.400 ;
        RECT 18.540 11.600 18.660 17.000 ;
        RECT 18.540 17.200 18.660 21.000 ;
    END
  END VSS
END ir_feed_pieces

MACRO ir_feed_split
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 21.6 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.540  0.600  3.660 10.500 ;
        RECT  3.540 11.100  3.660 21.000 ;
        RECT  9.540  0.600  9.660 10.500 ;
        RECT  9.540 11.100  9.660 21.000 ;
        RECT 15.540  0.600 15.660 10.500 ;
        RECT 15.540 11.100 15.660 21.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  6.540  0.600  6.660 10.500 ;
        RECT  6.540 11.100  6.660 21.000 ;
        RECT 12.540  0.600 12.660 10.500 ;
        RECT 12.540 11.100 12.660 21.000 ;
        RECT 18.540  0.600 18.660 10.500 ;
        RECT 18.540 11.100 18.660 21.000 ;
    END
  END VSS
END ir_feed_split

MACRO ir_feed_pins
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 21.6 ;
  SYMMETRY X Y ;
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.540  0.600  3.660 21.000 ;
    END
  END VDDA
  PIN VDDB
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  9.540  0.600  9.660 21.000 ;
    END
  END VDDB
  PIN VDDC
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 15.540  0.600 15.660 21.000 ;
    END
  END VDDC
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  6.540  0.600  6.660 21.000 ;
    END
  END VSSA
  PIN VSSB
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 12.540  0.600 12.660 21.000 ;
    END
  END VSSB
  PIN VSSC
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 18.540  0.600 18.660 21.000 ;
    END
  END VSSC
END ir_feed_pins

MACRO ir_feed_sink
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.12 BY 0.27 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  0.000  0.000  0.120  0.270 ;
    END
  END VDD
END ir_feed_sink

END LIBRARY
