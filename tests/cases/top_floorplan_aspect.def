VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_slc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400032 360000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 7367 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 358650 FS DO 7367 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_slice0 slc_slice + PLACED ( 5616 149040 ) FN ;
- u_slice1 slc_slice + PLACED ( 263520 149040 ) N ;
- u_slice2 slc_slice + PLACED ( 5616 6480 ) FN ;
- u_slice3 slc_slice + PLACED ( 263520 6480 ) N ;
- u_ram_beat0 fakeram7_64x256 + PLACED ( 204350 231080 ) N ;
- u_ram_beat1 fakeram7_64x256 + PLACED ( 204350 179960 ) N ;
END COMPONENTS
PINS 7 ;
- cam_awvalid + NET cam_awvalid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 60000 360000 ) N ;
- isp_rvalid + NET isp_rvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 180000 360000 ) N ;
- dram_wlast + NET dram_wlast + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 209350 360000 ) N ;
- dram_bready + NET dram_bready + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 219350 360000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 356000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -16 ) ( 400 16 ) + PLACED ( 0 354000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 352000 ) N ;
END PINS
NETS 7 ;
- cam_awvalid ( PIN cam_awvalid ) ;
- isp_rvalid ( PIN isp_rvalid ) ;
- dram_wlast ( PIN dram_wlast ) ;
- dram_bready ( PIN dram_bready ) ;
- apb_psel ( PIN apb_psel ) ;
- clk ( PIN clk ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
