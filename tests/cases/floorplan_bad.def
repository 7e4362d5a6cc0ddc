# ----------------------------------------------------------------------------
# floorplan_bad.def
# Layout that misses the floorplan and scan targets
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lka_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_intra.u_above_row.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - u_fitter.u_history0.u_macro fakeram_256x64 + FIXED ( 60000 2000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 90000 1080 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 50000 99900 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 100 )
        + PLACED ( 99900 50000 ) N ;
    - test_scan_in[0] + NET test_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 95000 100 ) N ;
    - test_scan_out[0] + NET test_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 100 )
        + PLACED ( 96000 100 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( scan_flop CLK ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_intra.u_above_row.u_macro ce_in ) + USE SIGNAL ;
    - test_scan_in[0] ( PIN test_scan_in[0] ) ( scan_flop SI ) + USE SIGNAL ;
    - test_scan_out[0] ( PIN test_scan_out[0] ) ( scan_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
