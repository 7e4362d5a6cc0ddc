# ----------------------------------------------------------------------------
# clock_gating_bad.def
# Clock tree with ungated flops and misplaced root gates
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lka_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - clkbuf_core BUFx4_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_icg_input.u_cell ICGx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_icg_intra.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - u_icg_decide.u_cell ICGx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_icg_fitter.u_cell ICGx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - u_icg_predictor.u_cell ICGx1_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - u_icg_bist.u_cell ICGx1_ASAP7_75t_R + PLACED ( 1000 2080 ) N ;
    - gen_lane\[0\].u_icg.u_cell ICGx1_ASAP7_75t_R + PLACED ( 3000 2080 ) N ;
    - u_icg_output.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5000 2080 ) N ;
    - u_control.leaf_gate ICGx1_ASAP7_75t_R + PLACED ( 7000 2080 ) N ;
    - u_input.a_q SDFHx1_ASAP7_75t_R + PLACED ( 9000 2080 ) N ;
    - u_intra.a_q SDFHx1_ASAP7_75t_R + PLACED ( 11000 2080 ) N ;
    - gen_lane\[0\].u_lane.a_q SDFHx1_ASAP7_75t_R + PLACED ( 1000 3160 ) N ;
    - u_decide.a_q SDFHx1_ASAP7_75t_R + PLACED ( 3000 3160 ) N ;
    - u_decide.b_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 3160 ) N ;
    - u_fitter.a_q SDFHx1_ASAP7_75t_R + PLACED ( 7000 3160 ) N ;
    - u_predictor.a_q SDFHx1_ASAP7_75t_R + PLACED ( 9000 3160 ) N ;
    - u_output.a_q SDFHx1_ASAP7_75t_R + PLACED ( 11000 3160 ) N ;
    - u_bist.a_q SDFHx1_ASAP7_75t_R + PLACED ( 1000 4240 ) N ;
    - u_control.state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3000 4240 ) N ;
    - u_control.state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 4240 ) N ;
    - u_control.count_q SDFHx1_ASAP7_75t_R + PLACED ( 7000 4240 ) N ;
    - u_core_reset_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 9000 4240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 10000 100 ) N ;
END PINS
NETS 11 ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;
    - clk_core_buf ( clkbuf_core Y ) ( u_icg_input.u_cell CLK ) ( u_icg_intra.u_cell CLK ) ( u_icg_decide.u_cell CLK ) ( u_icg_fitter.u_cell CLK ) ( u_icg_predictor.u_cell CLK ) ( u_icg_bist.u_cell CLK ) ( gen_lane\[0\].u_icg.u_cell CLK ) ( u_control.leaf_gate CLK ) ( u_control.state_q\[0\] CLK ) ( u_control.state_q\[1\] CLK ) ( u_core_reset_sync.stage1 CLK ) + USE CLOCK ;
    - gclk_u_icg_input ( u_icg_input.u_cell GCLK ) ( u_input.a_q CLK ) + USE CLOCK ;
    - gclk_u_icg_intra ( u_icg_intra.u_cell GCLK ) ( u_intra.a_q CLK ) ( u_decide.b_q CLK ) + USE CLOCK ;
    - gclk_u_icg_decide ( u_icg_decide.u_cell GCLK ) ( u_decide.a_q CLK ) + USE CLOCK ;
    - gclk_u_icg_fitter ( u_icg_fitter.u_cell GCLK ) ( u_fitter.a_q CLK ) + USE CLOCK ;
    - gclk_u_icg_predictor ( u_icg_predictor.u_cell GCLK ) ( u_predictor.a_q CLK ) + USE CLOCK ;
    - gclk_u_icg_bist ( u_icg_bist.u_cell GCLK ) ( u_icg_output.u_cell CLK ) ( u_bist.a_q CLK ) + USE CLOCK ;
    - gclk_gen_lane0_u_icg ( gen_lane\[0\].u_icg.u_cell GCLK ) ( gen_lane\[0\].u_lane.a_q CLK ) + USE CLOCK ;
    - gclk_u_icg_output ( u_icg_output.u_cell GCLK ) ( u_output.a_q CLK ) + USE CLOCK ;
    - gclk_control_leaf ( u_control.leaf_gate GCLK ) ( u_control.count_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
