// ----------------------------------------------------------------------------
// slvt_bad.v
// Netlist with too many SLVT cells
// ----------------------------------------------------------------------------

// Five standard cells, two of them SLVT, is 40%. Counted with the fill, tap
// and decap cells and the macro, the share would be under the limit.
module lka_top (a, b, y, z);
 input a;
 input b;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire [63:0] rd;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_SL u_and (.A(n3), .B(a), .Y(y));
 INVx2_ASAP7_75t_SL u_out (.A(n3), .Y(z));
 fakeram_256x64 u_macro (.clk(a), .ce_in(b), .we_in(b), .addr_in({8{a}}), .wd_in({64{b}}), .rd_out(rd));
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 FILLER_ASAP7_75t_R fill_0 ();
 FILLERxp5_ASAP7_75t_R fill_1 ();
 DECAPx2_ASAP7_75t_R decap_0 ();
 DECAPx4_ASAP7_75t_R decap_1 ();
endmodule
