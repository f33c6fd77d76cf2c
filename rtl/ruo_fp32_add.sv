// ----------------------------------------------------------------------------
// ruo_fp32_add.sv
// Two-stage FP32 adder, round to nearest even
// ----------------------------------------------------------------------------

module ruo_fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // ==========================================================================
  // Stage 1: classify, align, add
  // ==========================================================================

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign sign_a        = operand_a[31];
  assign sign_b        = operand_b[31];
  assign exponent_a    = operand_a[30:23];
  assign exponent_b    = operand_b[30:23];
  assign fraction_a    = operand_a[22:0];
  assign fraction_b    = operand_b[22:0];
  assign nan_a         = (exponent_a == 8'hFF) && (fraction_a != 23'd0);
  assign nan_b         = (exponent_b == 8'hFF) && (fraction_b != 23'd0);
  assign infinite_a    = (exponent_a == 8'hFF) && (fraction_a == 23'd0);
  assign infinite_b    = (exponent_b == 8'hFF) && (fraction_b == 23'd0);

  // Subnormal inputs count as zero.
  assign significand_a = (exponent_a == 8'd0) ? 24'd0 : {1'b1, fraction_a};
  assign significand_b = (exponent_b == 8'd0) ? 24'd0 : {1'b1, fraction_b};

  // order by exponent
  logic        a_larger;
  logic        sign_large;
  logic        sign_small;
  logic [7:0]  exponent_large;
  logic [23:0] significand_large;
  logic [23:0] significand_small;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  distance;
  logic [4:0]  shift;

  assign a_larger          = exponent_a >= exponent_b;
  assign sign_large        = a_larger ? sign_a : sign_b;
  assign sign_small        = a_larger ? sign_b : sign_a;
  assign exponent_large    = a_larger ? exponent_a : exponent_b;
  assign significand_large = a_larger ? significand_a : significand_b;
  assign significand_small = a_larger ? significand_b : significand_a;
  assign difference_ab     = exponent_a - exponent_b;
  assign difference_ba     = exponent_b - exponent_a;
  assign distance          = a_larger ? difference_ab : difference_ba;
  assign shift             = (distance > 8'd31) ? 5'd31 : distance[4:0];

  // align with guard, round and sticky
  logic [56:0] aligned_wide;
  logic [25:0] aligned;
  logic        sticky;

  assign aligned_wide = {significand_small, 33'd0} >> shift;
  assign aligned      = aligned_wide[56:31];
  assign sticky       = |aligned_wide[30:0];

  // add or subtract
  logic        subtract;
  logic [27:0] extended_large;
  logic [27:0] extended_small;
  logic [27:0] main_sum;

  assign subtract       = sign_a ^ sign_b;
  assign extended_large = {1'b0, significand_large, 3'b000};
  assign extended_small = {1'b0, aligned, sticky};
  assign main_sum       = subtract ? (extended_large - extended_small) : (extended_large + extended_small);

  // With equal exponents the smaller significand can be the one ordered
  // first. The reversed difference is formed alongside the aligned path, to
  // keep a full magnitude compare ahead of the shifter off the critical path.
  logic        reverse;
  logic [27:0] reverse_sum;
  logic [27:0] raw_sum;
  logic        sign_sum;

  assign reverse     = subtract && (exponent_a == exponent_b) && (significand_small > significand_large);
  assign reverse_sum = {1'b0, significand_small, 3'b000} - {1'b0, significand_large, 3'b000};
  assign raw_sum     = reverse ? reverse_sum : main_sum;
  assign sign_sum    = reverse ? sign_small : sign_large;

  // special operands
  logic nan_result;
  logic infinite_result;
  logic infinite_sign;

  assign nan_result      = nan_a || nan_b || (infinite_a && infinite_b && subtract);
  assign infinite_result = infinite_a || infinite_b;
  assign infinite_sign   = infinite_a ? sign_a : sign_b;

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic [27:0] stage_sum;
  logic [7:0]  stage_exponent;
  logic        stage_sign;
  logic        stage_subtract;
  logic        stage_nan;
  logic        stage_infinite;
  logic        stage_infinite_sign;

  always_ff @(posedge clk) begin
    stage_sum           <= raw_sum;
    stage_exponent      <= exponent_large;
    stage_sign          <= sign_sum;
    stage_subtract      <= subtract;
    stage_nan           <= nan_result;
    stage_infinite      <= infinite_result;
    stage_infinite_sign <= infinite_sign;
  end

  // ==========================================================================
  // Stage 2: normalize, round, pack
  // ==========================================================================

  // leading zeros of the uncarried sum
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (stage_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // normalize
  logic        carry;
  logic [26:0] normalized;
  logic [23:0] mantissa;
  logic        guard;
  logic        rest;

  assign carry      = stage_sum[27];
  assign normalized = carry ? stage_sum[27:1] : (stage_sum[26:0] << leading_zeros);
  assign mantissa   = normalized[26:3];
  assign guard      = normalized[2];
  assign rest       = (|normalized[1:0]) || (carry && stage_sum[0]);

  // round to nearest even
  logic        round_up;
  logic [22:0] rounded;

  assign round_up = guard && (rest || mantissa[0]);
  assign rounded  = mantissa[22:0] + {22'd0, round_up};

  // Both exponent outcomes are formed ahead of the rounding carry, which
  // only selects between them.
  logic       round_carry;
  logic [9:0] exponent_normal;
  logic [9:0] exponent_next;
  logic       overflow_normal;
  logic       overflow_next;
  logic       underflow_normal;
  logic       underflow_next;
  logic       overflow;
  logic       underflow;
  logic [7:0] exponent_field;

  assign round_carry      = round_up && (&mantissa);
  assign exponent_normal  = carry ? ({2'b00, stage_exponent} + 10'd1) : ({2'b00, stage_exponent} - {5'd0, leading_zeros});
  assign exponent_next    = exponent_normal + 10'd1;

  // exponents are two's complement here
  assign overflow_normal  = !exponent_normal[9] && (exponent_normal[8:0] >= 9'd255);
  assign overflow_next    = !exponent_next[9] && (exponent_next[8:0] >= 9'd255);
  assign underflow_normal = exponent_normal[9] || (exponent_normal == 10'd0);
  assign underflow_next   = exponent_next[9] || (exponent_next == 10'd0);
  assign overflow         = round_carry ? overflow_next : overflow_normal;
  assign underflow        = round_carry ? underflow_next : underflow_normal;
  assign exponent_field   = round_carry ? exponent_next[7:0] : exponent_normal[7:0];

  // pack
  logic zero_result;
  logic zero_sign;

  assign zero_result = stage_sum == 28'd0;
  assign zero_sign   = stage_sign && !stage_subtract;

  always_comb begin
    if (stage_nan) begin
      sum = 32'h7FC0_0000;
    end else if (stage_infinite) begin
      sum = {stage_infinite_sign, 8'hFF, 23'd0};
    end else if (zero_result) begin
      sum = {zero_sign, 31'd0};
    end else if (overflow) begin
      sum = {stage_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum = {stage_sign, 31'd0};
    end else begin
      sum = {stage_sign, exponent_field, rounded[22:0]};
    end
  end

endmodule
