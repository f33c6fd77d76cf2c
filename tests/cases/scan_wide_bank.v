// ----------------------------------------------------------------------------
// scan_wide_bank.v
// Twelve short stitched chains, two beyond the bank's ten
// ----------------------------------------------------------------------------

module ruo_bank (clk, rst_n, scan_en, scan_mode, scan_in, scan_out, enq_valid);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;
  input [1:0] enq_valid;

  wire clk_root;
  wire clk_leaf;
  wire clk_gated;
  wire tie_low;

  BUFx12_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_SL clkbuf_leaf (.A(clk_root), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(enq_valid[1]), .SE(scan_en), .GCLK(clk_gated));
  TIELOx1_ASAP7_75t_R tie_cell (.L(tie_low));

  wire chain0_q0;
  SDFHx1_ASAP7_75t_R chain0_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  assign scan_out[0] = chain0_q1;

  wire chain1_q0;
  SDFHx1_ASAP7_75t_SL chain1_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_R chain1_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_L chain1_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  assign scan_out[1] = chain1_q2;

  wire chain2_q0;
  SDFHx1_ASAP7_75t_SL chain2_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  wire chain2_rep0;
  INVx1_ASAP7_75t_L chain2_repeater0 (.A(chain2_q0), .Y(chain2_rep0));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_R chain2_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain2_rep0), .QN(chain2_q1));
  wire chain2_q2;
  SDFHx1_ASAP7_75t_L chain2_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  wire chain2_q3;
  SDFHx1_ASAP7_75t_SL chain2_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain2_q2), .QN(chain2_q3));
  assign scan_out[2] = chain2_q3;

  wire chain3_q0;
  SDFHx1_ASAP7_75t_R chain3_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_L chain3_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  wire chain3_q2;
  SDFHx1_ASAP7_75t_SL chain3_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  wire chain3_q3;
  SDFHx1_ASAP7_75t_R chain3_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain3_q2), .QN(chain3_q3));
  wire chain3_q4;
  SDFHx1_ASAP7_75t_L chain3_reg4 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain3_q3), .QN(chain3_q4));
  assign scan_out[3] = chain3_q4;

  wire chain4_q0;
  SDFHx1_ASAP7_75t_SL chain4_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  wire chain4_q1;
  SDFHx1_ASAP7_75t_R chain4_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  wire chain4_q2;
  SDFHx1_ASAP7_75t_L chain4_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  wire chain4_q3;
  SDFHx1_ASAP7_75t_SL chain4_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain4_q2), .QN(chain4_q3));
  wire chain4_q4;
  SDFHx1_ASAP7_75t_R chain4_reg4 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain4_q3), .QN(chain4_q4));
  wire chain4_q5;
  SDFHx1_ASAP7_75t_L chain4_reg5 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain4_q4), .QN(chain4_q5));
  assign scan_out[4] = chain4_q5;

  wire chain5_q0;
  SDFHx1_ASAP7_75t_SL chain5_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  wire chain5_q1;
  SDFHx1_ASAP7_75t_R chain5_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  wire chain5_q2;
  SDFHx1_ASAP7_75t_L chain5_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  wire chain5_rep2;
  BUFx2_ASAP7_75t_SL chain5_repeater2 (.A(chain5_q2), .Y(chain5_rep2));
  wire chain5_q3;
  SDFHx1_ASAP7_75t_SL chain5_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain5_rep2), .QN(chain5_q3));
  wire chain5_q4;
  SDFHx1_ASAP7_75t_R chain5_reg4 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain5_q3), .QN(chain5_q4));
  wire chain5_q5;
  SDFHx1_ASAP7_75t_L chain5_reg5 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain5_q4), .QN(chain5_q5));
  wire chain5_q6;
  SDFHx1_ASAP7_75t_SL chain5_reg6 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain5_q5), .QN(chain5_q6));
  assign scan_out[5] = chain5_q6;

  wire chain6_q0;
  SDFHx1_ASAP7_75t_R chain6_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  wire chain6_q1;
  SDFHx1_ASAP7_75t_L chain6_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  wire chain6_q2;
  SDFHx1_ASAP7_75t_SL chain6_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  wire chain6_q3;
  SDFHx1_ASAP7_75t_R chain6_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q2), .QN(chain6_q3));
  wire chain6_q4;
  SDFHx1_ASAP7_75t_L chain6_reg4 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q3), .QN(chain6_q4));
  wire chain6_q5;
  SDFHx1_ASAP7_75t_SL chain6_reg5 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q4), .QN(chain6_q5));
  wire chain6_q6;
  SDFHx1_ASAP7_75t_R chain6_reg6 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q5), .QN(chain6_q6));
  wire chain6_q7;
  SDFHx1_ASAP7_75t_L chain6_reg7 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain6_q6), .QN(chain6_q7));
  assign scan_out[6] = chain6_q7;

  wire chain7_q0;
  SDFHx1_ASAP7_75t_SL chain7_reg0 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  wire chain7_q1;
  SDFHx1_ASAP7_75t_R chain7_reg1 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  wire chain7_q2;
  SDFHx1_ASAP7_75t_L chain7_reg2 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  wire chain7_q3;
  SDFHx1_ASAP7_75t_SL chain7_reg3 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q2), .QN(chain7_q3));
  wire chain7_q4;
  SDFHx1_ASAP7_75t_R chain7_reg4 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q3), .QN(chain7_q4));
  wire chain7_q5;
  SDFHx1_ASAP7_75t_L chain7_reg5 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q4), .QN(chain7_q5));
  wire chain7_q6;
  SDFHx1_ASAP7_75t_SL chain7_reg6 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q5), .QN(chain7_q6));
  wire chain7_q7;
  SDFHx1_ASAP7_75t_R chain7_reg7 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q6), .QN(chain7_q7));
  wire chain7_q8;
  SDFHx1_ASAP7_75t_L chain7_reg8 (.CLK(clk_gated), .D(enq_valid[0]), .SE(scan_en), .SI(chain7_q7), .QN(chain7_q8));
  assign scan_out[7] = chain7_q8;

  wire chain8_q0;
  SDFHx1_ASAP7_75t_SL chain8_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  wire chain8_q1;
  SDFHx1_ASAP7_75t_R chain8_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  wire chain8_q2;
  SDFHx1_ASAP7_75t_L chain8_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  wire chain8_q3;
  SDFHx1_ASAP7_75t_SL chain8_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q2), .QN(chain8_q3));
  wire chain8_q4;
  SDFHx1_ASAP7_75t_R chain8_reg4 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q3), .QN(chain8_q4));
  wire chain8_q5;
  SDFHx1_ASAP7_75t_L chain8_reg5 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q4), .QN(chain8_q5));
  wire chain8_q6;
  SDFHx1_ASAP7_75t_SL chain8_reg6 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q5), .QN(chain8_q6));
  wire chain8_q7;
  SDFHx1_ASAP7_75t_R chain8_reg7 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q6), .QN(chain8_q7));
  wire chain8_q8;
  SDFHx1_ASAP7_75t_L chain8_reg8 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q7), .QN(chain8_q8));
  wire chain8_q9;
  SDFHx1_ASAP7_75t_SL chain8_reg9 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain8_q8), .QN(chain8_q9));
  assign scan_out[8] = chain8_q9;

  wire chain9_q0;
  SDFHx1_ASAP7_75t_R chain9_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  wire chain9_q1;
  SDFHx1_ASAP7_75t_L chain9_reg1 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q0), .QN(chain9_q1));
  wire chain9_q2;
  SDFHx1_ASAP7_75t_SL chain9_reg2 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
  wire chain9_q3;
  SDFHx1_ASAP7_75t_R chain9_reg3 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q2), .QN(chain9_q3));
  wire chain9_q4;
  SDFHx1_ASAP7_75t_L chain9_reg4 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q3), .QN(chain9_q4));
  wire chain9_q5;
  SDFHx1_ASAP7_75t_SL chain9_reg5 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q4), .QN(chain9_q5));
  wire chain9_q6;
  SDFHx1_ASAP7_75t_R chain9_reg6 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q5), .QN(chain9_q6));
  wire chain9_q7;
  SDFHx1_ASAP7_75t_L chain9_reg7 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q6), .QN(chain9_q7));
  wire chain9_q8;
  SDFHx1_ASAP7_75t_SL chain9_reg8 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q7), .QN(chain9_q8));
  wire chain9_q9;
  SDFHx1_ASAP7_75t_R chain9_reg9 (.CLK(clk_leaf), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q8), .QN(chain9_q9));
  wire chain9_q10;
  SDFHx1_ASAP7_75t_L chain9_reg10 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(chain9_q9), .QN(chain9_q10));
  assign scan_out[9] = chain9_q10;

  wire chain10_q0;
  SDFHx1_ASAP7_75t_R chain10_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  assign scan_out[10] = chain10_q0;

  wire chain11_q0;
  SDFHx1_ASAP7_75t_R chain11_reg0 (.CLK(clk_root), .D(enq_valid[0]), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  assign scan_out[11] = chain11_q0;

endmodule
