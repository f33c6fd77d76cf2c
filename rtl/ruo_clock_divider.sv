// ----------------------------------------------------------------------------
// ruo_clock_divider.sv
// Half-rate register interface clock
// ----------------------------------------------------------------------------

module ruo_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_seen,
  input  logic axi_reset_seen,
  output logic div_phase,
  output logic axi_clk
);

  logic joint_reset;
  logic joint_reset_previous;
  logic joint_reset_end;

  assign joint_reset     = core_reset_seen & axi_reset_seen;
  assign joint_reset_end = joint_reset_previous & ~joint_reset;

  // The phase toggles through every reset so the register interface keeps
  // its clock. It is cleared once, as the joint reset ends, which can only
  // lengthen a low phase and gives a known phase in four-state simulation.
  always_ff @(posedge clk) begin
    joint_reset_previous <= joint_reset;
    if (joint_reset_end)
      div_phase <= 1'b0;
    else
      div_phase <= ~div_phase;
  end

  ruo_clock_gate u_gate (
    .clk         (clk),
    .enable      (div_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
