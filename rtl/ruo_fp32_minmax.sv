// ----------------------------------------------------------------------------
// ruo_fp32_minmax.sv
// FP32 minimumNumber and maximumNumber
// ----------------------------------------------------------------------------

module ruo_fp32_minmax (
  input  logic        select_max,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic nan_a;
  logic nan_b;

  assign nan_a = (operand_a[30:23] == 8'hFF) && (operand_a[22:0] != 23'd0);
  assign nan_b = (operand_b[30:23] == 8'hFF) && (operand_b[22:0] != 23'd0);

  // Map sign-magnitude onto an unsigned order in which -0 sorts below +0.
  logic [31:0] order_a;
  logic [31:0] order_b;
  logic        a_below;

  assign order_a = operand_a[31] ? ~operand_a : {1'b1, operand_a[30:0]};
  assign order_b = operand_b[31] ? ~operand_b : {1'b1, operand_b[30:0]};
  assign a_below = order_a < order_b;

  always_comb begin
    if (nan_a && nan_b) begin
      result = 32'h7FC0_0000;
    end else if (nan_a) begin
      result = operand_b;
    end else if (nan_b) begin
      result = operand_a;
    end else if (a_below != select_max) begin
      result = operand_a;
    end else begin
      result = operand_b;
    end
  end

endmodule
