# ----------------------------------------------------------------------------
# spare_cells_bad.def
# Two faulty spare clusters, far logic, half revision pair
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lka_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209250 161460 ) ;
COMPONENTS 33 ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 8000 108460 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 8216 108460 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 8432 108460 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 8756 108460 ) N ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 10160 108460 ) N ;
    - spare_c00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 8000 108730 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 8216 108730 ) N ;
    - spare_c00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 8864 108730 ) N ;
    - spare_c01_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 10000 61560 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_L + FIXED ( 10540 61560 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 10756 61560 ) N ;
    - spare_c01_inv_5 INVx1_ASAP7_75t_L + FIXED ( 11080 61560 ) N ;
    - u_logic.tie_buf BUFx2_ASAP7_75t_R + PLACED ( 10216 61560 ) N ;
    - u_logic.near_0 NAND2x1_ASAP7_75t_L + PLACED ( 16000 100170 ) N ;
    - u_logic.far_0 INVx1_ASAP7_75t_R + PLACED ( 150000 30240 ) N ;
    - u_control.rev_lo AND4x1_ASAP7_75t_R + PLACED ( 100000 80190 ) N ;
    - u_control.rev_hi AND4x1_ASAP7_75t_R + PLACED ( 100540 80190 ) N ;
    - u_control.gen_revision\[0\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 80460 ) N ;
    - u_control.gen_revision\[0\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 80460 ) N ;
    - u_control.gen_revision\[1\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 80730 ) N ;
    - u_control.gen_revision\[1\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 80730 ) N ;
    - u_control.gen_revision\[2\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 81000 ) N ;
    - u_control.gen_revision\[2\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 81000 ) N ;
    - u_control.gen_revision\[3\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 81270 ) N ;
    - u_control.gen_revision\[4\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 81540 ) N ;
    - u_control.gen_revision\[4\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 81540 ) N ;
    - u_control.gen_revision\[5\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 81810 ) N ;
    - u_control.gen_revision\[5\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 81810 ) N ;
    - u_control.gen_revision\[6\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 82080 ) N ;
    - u_control.gen_revision\[6\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 82080 ) N ;
    - u_control.gen_revision\[7\].u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 98000 82350 ) N ;
    - u_control.gen_revision\[7\].u_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 98432 82350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 500 540 ) N ;
END COMPONENTS
NETS 14 ;
    - spare_c00_tie_0 ( spare_c00_tielo_0 L ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SE ) ( spare_c00_flop_0 SI ) ;
    - spare_c00_tie_1 ( spare_c00_tielo_1 L ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_buf_0 A ) ;
    - u_logic.spare_out ( spare_c00_nor2_0 Y ) ( u_logic.near_0 A ) ;
    - spare_c01_tie_0 ( spare_c01_tielo_0 L ) ( u_logic.tie_buf A ) ;
    - u_logic.tie_buffered ( u_logic.tie_buf Y ) ( spare_c01_inv_0 A ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_inv_5 A ) ;
    - u_logic.near_out ( u_logic.near_0 Y ) ( u_logic.far_0 A ) ;
    - u_control.revision\[0\] ( u_control.gen_revision\[0\].u_tie1 H ) ( u_control.rev_lo A ) ;
    - u_control.revision\[1\] ( u_control.gen_revision\[1\].u_tie0 L ) ( u_control.rev_lo B ) ;
    - u_control.revision\[2\] ( u_control.gen_revision\[2\].u_tie0 L ) ( u_control.rev_lo C ) ;
    - u_control.revision\[3\] ( u_control.gen_revision\[3\].u_tie0 L ) ( u_control.rev_lo D ) ;
    - u_control.revision\[4\] ( u_control.gen_revision\[4\].u_tie0 L ) ( u_control.rev_hi A ) ;
    - u_control.revision\[5\] ( u_control.gen_revision\[5\].u_tie0 L ) ( u_control.rev_hi B ) ;
    - u_control.revision\[6\] ( u_control.gen_revision\[6\].u_tie0 L ) ( u_control.rev_hi C ) ;
    - u_control.revision\[7\] ( u_control.gen_revision\[7\].u_tie0 L ) ( u_control.rev_hi D ) ;
END NETS
END DESIGN
