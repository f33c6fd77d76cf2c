// ----------------------------------------------------------------------------
// flat_part.v
// Partition of the flat timing case
// ----------------------------------------------------------------------------

module flat_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_SL b1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q));
endmodule
