# ============================================================================
# pin_on_north_edge.def  Slice floorplan with rst_n moved to the north edge
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131000 131000 ) ;
ROW ROW_SW asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_NE asap7sc7p5t 118962 129600 FS DO 202 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
  - g_bank_0 fakeram7_256x32 + FIXED ( 14035 87840 ) N ;
  - g_bank_1 fakeram7_256x32 + FIXED ( 22395 87840 ) FN ;
  - g_bank_2 fakeram7_256x32 + FIXED ( 42755 87840 ) N ;
  - g_bank_3 fakeram7_256x32 + FIXED ( 51115 87840 ) FN ;
  - g_bank_4 fakeram7_256x32 + FIXED ( 71475 87840 ) N ;
  - g_bank_5 fakeram7_256x32 + FIXED ( 79835 87840 ) FN ;
  - g_bank_6 fakeram7_256x32 + FIXED ( 100195 87840 ) N ;
  - g_bank_7 fakeram7_256x32 + FIXED ( 108555 87840 ) FN ;
  - g_bank_8 fakeram7_256x32 + FIXED ( 14035 1104 ) N ;
  - g_bank_9 fakeram7_256x32 + FIXED ( 22395 1104 ) FN ;
  - g_bank_10 fakeram7_256x32 + FIXED ( 42755 1104 ) N ;
  - g_bank_11 fakeram7_256x32 + FIXED ( 51115 1104 ) FN ;
  - g_bank_12 fakeram7_256x32 + FIXED ( 71475 1104 ) N ;
  - g_bank_13 fakeram7_256x32 + FIXED ( 79835 1104 ) FN ;
  - g_bank_14 fakeram7_256x32 + FIXED ( 100195 1104 ) N ;
  - g_bank_15 fakeram7_256x32 + FIXED ( 108555 1104 ) FN ;
  - g_small_0 fakeram7_64x28 + FIXED ( 115240 76656 ) N ;
  - g_small_1 fakeram7_64x28 + FIXED ( 115240 69600 ) N ;
  - g_small_2 fakeram7_64x28 + FIXED ( 115240 62496 ) N ;
  - g_small_3 fakeram7_64x28 + FIXED ( 115240 55440 ) N ;
  - g_small_4 fakeram7_64x28 + FIXED ( 115240 48336 ) N ;
END COMPONENTS
PINS 8 ;
  - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 48012 ) N ;
  - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 48972 ) N ;
  - ret_credit + NET ret_credit + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 49932 ) N ;
  - evict_take + NET evict_take + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 50892 ) N ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 51852 ) N ;
  - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 65500 130880 ) N ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + PORT + LAYER M5 ( -60 -64830 ) ( 60 64830 ) + FIXED ( 2580 65475 ) N ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + PORT + LAYER M5 ( -60 -64830 ) ( 60 64830 ) + FIXED ( 2772 65475 ) N ;
END PINS
NETS 6 ;
  - wr_valid ( PIN wr_valid ) ;
  - rd_valid ( PIN rd_valid ) ;
  - ret_credit ( PIN ret_credit ) ;
  - evict_take ( PIN evict_take ) ;
  - clk ( PIN clk ) ;
  - rst_n ( PIN rst_n ) ;
END NETS
END DESIGN
