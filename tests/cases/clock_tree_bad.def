# ----------------------------------------------------------------------------
# clock_tree_bad.def
# Small clock tree for the parasitics check
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lka_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 10044 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10044 10530 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clkbuf_core BUFx4_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_decide.a_q SDFHx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - u_decide.b_q SDFHx1_ASAP7_75t_R + PLACED ( 8000 8000 ) N ;
    - u_input.u_parser.c_q SDFHx1_ASAP7_75t_R + PLACED ( 2000 12000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 5000 100 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 100 12000 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;
    - clk_core_tree ( clkbuf_core Y ) ( u_decide.a_q CLK ) ( u_decide.b_q CLK ) + USE CLOCK ;
    - clk_fab ( PIN clk_fab ) ( u_input.u_parser.c_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
