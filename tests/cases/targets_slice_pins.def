# ============================================================================
# targets_slice_pins.def  Slice layout with ret_valid on the north edge
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
  - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
  - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
  - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
  - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
  - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
  - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
  - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
  - u_fast_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 540 1620 ) N ;
  - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
  - u_fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1890 1080 ) N ;
  - u_hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
  - u_hold_1 HB1xp67_ASAP7_75t_R + PLACED ( 1998 810 ) FS ;
  - u_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
  - u_inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2214 810 ) FS ;
  - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 2376 810 ) FS ;
  - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 2646 540 ) N ;
  - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 2538 810 ) FS ;
  - fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 2592 810 ) FS ;
  - fill_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 2646 810 ) FS ;
END COMPONENTS
PINS 4 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 1188 ) N ;
  - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 1476 ) N ;
  - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 1764 ) N ;
  - ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M4 ( -12 -240 ) ( 12 0 ) + PLACED ( 1620 3240 ) N ;
END PINS
NETS 4 ;
  - clk ( PIN clk ) ;
  - rst_n ( PIN rst_n ) ;
  - wr_valid ( PIN wr_valid ) ;
  - ret_valid ( PIN ret_valid ) ;
END NETS
END DESIGN
