VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 131.000 BY 131.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 60.012 0.240 60.036 ;
    END
  END clk
  PIN wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 64.812 0.240 64.836 ;
    END
  END wr_valid
  PIN ret_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 70.572 0.240 70.596 ;
    END
  END ret_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 10.000 1.000 10.120 130.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 131.000 131.000 ;
    LAYER M4 ;
      RECT 0.300 0.000 131.000 131.000 ;
  END
END slc_slice

MACRO fakeram7_64x256
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 33.250 BY 46.800 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.004 0.036 20.028 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 33.250 46.800 ;
  END
END fakeram7_64x256

END LIBRARY
