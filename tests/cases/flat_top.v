// ----------------------------------------------------------------------------
// flat_top.v
// Top of the flat timing case, two partition copies
// ----------------------------------------------------------------------------

module flat_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire t1;
  wire t2;
  wire t3;
  DFFHQNx1_ASAP7_75t_R rt1 (.CLK(clk), .D(in), .QN(t1));
  flat_part u_bank0 (.clk(clk), .d(t1), .q(t2));
  flat_part u_bank1 (.clk(clk), .d(t2), .q(t3));
  DFFHQNx1_ASAP7_75t_R rt2 (.CLK(clk), .D(t3), .QN(out));
endmodule
