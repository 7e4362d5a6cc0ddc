// ----------------------------------------------------------------------------
// scan_bad.v
// Netlist whose chains differ from the stitching record
// ----------------------------------------------------------------------------

// Chain 2 is one flop short of its record, chain 5 has an inverter between
// two flops, and chain 6 holds a flop on clk_fab. The other chains are as
// stitched.
module lka_top (clk_core,
    clk_fab,
    m_axis_tlast,
    m_axis_tready,
    m_axis_tvalid,
    rst_core_n,
    rst_fab_n,
    s_axis_tlast,
    s_axis_tready,
    s_axis_tvalid,
    test_mode,
    test_scan_en,
    m_axis_tdata,
    m_axis_tuser,
    s_axis_tdata,
    s_axis_tuser,
    test_scan_in,
    test_scan_out);
 input clk_core;
 input clk_fab;
 output m_axis_tlast;
 input m_axis_tready;
 output m_axis_tvalid;
 input rst_core_n;
 input rst_fab_n;
 input s_axis_tlast;
 output s_axis_tready;
 input s_axis_tvalid;
 input test_mode;
 input test_scan_en;
 output [31:0] m_axis_tdata;
 output [1:0] m_axis_tuser;
 input [63:0] s_axis_tdata;
 input [1:0] s_axis_tuser;
 input [7:0] test_scan_in;
 output [7:0] test_scan_out;

 wire zero;
 wire chain0_q0;
 wire chain0_q1;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain2_q3;
 wire chain3_q0;
 wire chain3_q1;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_inverted;
 wire chain5_q1;
 wire chain5_q2;
 wire chain5_q3;
 wire chain6_q0;
 wire chain6_q1;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;

 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 SDFHx1_ASAP7_75t_R \u_chain0.flop[0]$_DFF_P_  (.CLK(clk_fab),
    .QN(chain0_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_chain0.flop[1]$_DFF_P_  (.CLK(clk_fab),
    .QN(chain0_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain0_q0));
 AND2x2_ASAP7_75t_R \scan_out_gate[0]  (.A(test_scan_en),
    .B(chain0_q1),
    .Y(test_scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain1_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain1_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[2]$_DFF_P_  (.CLK(clk_core),
    .QN(chain1_q2),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain1_q1));
 AND2x2_ASAP7_75t_R \scan_out_gate[1]  (.A(test_scan_en),
    .B(chain1_q2),
    .Y(test_scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain2_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain2_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[2]$_DFF_P_  (.CLK(clk_core),
    .QN(chain2_q2),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain2_q1));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[3]$_DFF_P_  (.CLK(clk_core),
    .QN(chain2_q3),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain2_q2));
 AND2x2_ASAP7_75t_R \scan_out_gate[2]  (.A(test_scan_en),
    .B(chain2_q3),
    .Y(test_scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain3_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain3_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain3_q0));
 AND2x2_ASAP7_75t_R \scan_out_gate[3]  (.A(test_scan_en),
    .B(chain3_q1),
    .Y(test_scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain4_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain4_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain4_q0));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[2]$_DFF_P_  (.CLK(clk_core),
    .QN(chain4_q2),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain4_q1));
 AND2x2_ASAP7_75t_R \scan_out_gate[4]  (.A(test_scan_en),
    .B(chain4_q2),
    .Y(test_scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain5_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[5]));
 INVx1_ASAP7_75t_R \u_chain5.extra_inverter  (.A(chain5_q0),
    .Y(chain5_inverted));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain5_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain5_inverted));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[2]$_DFF_P_  (.CLK(clk_core),
    .QN(chain5_q2),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain5_q1));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[3]$_DFF_P_  (.CLK(clk_core),
    .QN(chain5_q3),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain5_q2));
 AND2x2_ASAP7_75t_R \scan_out_gate[5]  (.A(test_scan_en),
    .B(chain5_q3),
    .Y(test_scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_chain6.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain6_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_chain6.flop[1]$_DFF_P_  (.CLK(clk_fab),
    .QN(chain6_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain6_q0));
 AND2x2_ASAP7_75t_R \scan_out_gate[6]  (.A(test_scan_en),
    .B(chain6_q1),
    .Y(test_scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain7_q0),
    .D(zero),
    .SE(test_scan_en),
    .SI(test_scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain7_q1),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain7_q0));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[2]$_DFF_P_  (.CLK(clk_core),
    .QN(chain7_q2),
    .D(zero),
    .SE(test_scan_en),
    .SI(chain7_q1));
 AND2x2_ASAP7_75t_R \scan_out_gate[7]  (.A(test_scan_en),
    .B(chain7_q2),
    .Y(test_scan_out[7]));
 assign m_axis_tdata = 32'd0;
 assign m_axis_tuser = 2'd0;
 assign m_axis_tlast = zero;
 assign m_axis_tvalid = zero;
 assign s_axis_tready = zero;
endmodule
