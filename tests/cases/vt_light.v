// ----------------------------------------------------------------------------
// vt_light.v
// Netlist with one SLVT cell in five
// ----------------------------------------------------------------------------

module vt_light (a, b, y);
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf_0 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L \u_buf[1] (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R u_and_0 (.A(n4), .B(a), .Y(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
