VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_slc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 461808 289440 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 8512 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 288090 FS DO 8512 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_slice0 slc_slice + PLACED ( 5616 149040 ) FN ;
- u_slice1 slc_slice + PLACED ( 325296 149040 ) N ;
- u_slice2 slc_slice + PLACED ( 5616 6480 ) FN ;
- u_slice3 slc_slice + PLACED ( 325296 6480 ) N ;
- u_ram_beat0 fakeram7_64x256 + PLACED ( 150000 231080 ) N ;
- u_ram_beat1 fakeram7_64x256 + PLACED ( 150000 179960 ) N ;
END COMPONENTS
PINS 7 ;
- cam_awvalid + NET cam_awvalid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 60000 289440 ) N ;
- isp_rvalid + NET isp_rvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 180000 289440 ) N ;
- dram_wlast + NET dram_wlast + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 271126 289440 ) N ;
- dram_bready + NET dram_bready + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 281126 289440 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 285440 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -16 ) ( 400 16 ) + PLACED ( 0 283440 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 281440 ) N ;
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
