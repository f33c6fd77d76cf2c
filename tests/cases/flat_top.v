// ----------------------------------------------------------------------------
// flat_top.v
// Top of the flat timing case, two partition copies
// ----------------------------------------------------------------------------

module flat_top (clk, in, out, clk_out);
  input clk;
  input in;
  output out;
  output clk_out;
  wire t1;
  wire t2;
  wire t3;
  wire spare;
  DFFHQNx1_ASAP7_75t_R rt1 (.CLK(clk), .D(in), .QN(t1));
  flat_part u_bank0 (.clk(clk), .d(t1), .q(t2));
  flat_part u_bank1 (.clk(clk), .d(t2), .q(t3));
  DFFHQNx1_ASAP7_75t_R rt2 (.CLK(clk), .D(t3), .QN(out));
  BUFx2_ASAP7_75t_R rt_forward (.A(clk), .Y(clk_out));
  TIELOx1_ASAP7_75t_R spare_tie (.L(spare));
endmodule
