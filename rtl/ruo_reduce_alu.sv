// ----------------------------------------------------------------------------
// ruo_reduce_alu.sv
// Reduction of an operand into a window entry
// ----------------------------------------------------------------------------

module ruo_reduce_alu
  import ruo_pkg::*;
(
  input  logic              clk,
  input  logic [2:0]        reduction,
  input  logic [OPND_W-1:0] accumulator,
  input  logic [OPND_W-1:0] operand,
  output logic [OPND_W-1:0] result,
  output logic [OPND_W-1:0] sum
);

  // ==========================================================================
  // Single-cycle reductions
  // ==========================================================================

  logic [OPND_W-1:0] integer_sum;
  logic              integer_below;
  logic              unsigned_below;
  logic [OPND_W-1:0] float_extreme;

  assign integer_sum    = accumulator + operand;
  assign integer_below  = signed'(accumulator) < signed'(operand);
  assign unsigned_below = accumulator < operand;

  ruo_fp32_minmax u_minmax (
    .select_max (reduction == RED_FP_MAX),
    .operand_a  (accumulator),
    .operand_b  (operand),
    .result     (float_extreme)
  );

  always_comb begin
    case (reduction)
      RED_INT_MIN:  result = integer_below ? accumulator : operand;
      RED_UINT_MIN: result = unsigned_below ? accumulator : operand;
      RED_INT_MAX:  result = integer_below ? operand : accumulator;
      RED_INT_OR:   result = accumulator | operand;
      RED_FP_MIN:   result = float_extreme;
      RED_FP_MAX:   result = float_extreme;
      default:      result = integer_sum;
    endcase
  end

  // ==========================================================================
  // FP32 add, result one cycle later
  // ==========================================================================

  ruo_fp32_add u_add (
    .clk       (clk),
    .operand_a (accumulator),
    .operand_b (operand),
    .sum       (sum)
  );

endmodule
