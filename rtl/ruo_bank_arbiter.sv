// ----------------------------------------------------------------------------
// ruo_bank_arbiter.sv
// Rotating-priority drain arbiter over the buckets
// ----------------------------------------------------------------------------

module ruo_bank_arbiter
  import ruo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BUCKETS-1:0]     eligible,
  input  logic                   allow,
  output logic                   grant_valid,
  output logic [BUCKET_BITS-1:0] grant_bucket
);

  localparam int SPAN   = 2 ** BUCKET_BITS;
  localparam int LEVELS = BUCKET_BITS + 1;
  localparam int WIDTH  = 2 * SPAN;

  logic [SPAN-1:0]        request;
  logic [SPAN-1:1]        above_last;
  logic [WIDTH-1:0]       candidates;
  logic                   any_request;
  logic [BUCKET_BITS-1:0] winner;
  logic                   grant;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // The bucket granted in the previous cycle is still eligible here, because
  // its eligibility was registered before the grant.
  always_comb begin
    for (int b = 0; b < SPAN; b++) begin
      if (b < BUCKETS)
        request[b] = eligible[b] && !(grant_valid && (grant_bucket == BUCKET_BITS'(b)));
      else
        request[b] = 1'b0;
    end
  end

  // Buckets above the last grant come first. The lowest set bit of this
  // vector is the winner. Bucket 0 is never above another one.
  assign candidates = {request, request[SPAN-1:1] & above_last, 1'b0};

  // --------------------------------------------------------------------------
  // Lowest set bit, binary tree
  // --------------------------------------------------------------------------

  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]            valid;
    logic [NODES-1:0][level-1:0] index;

    for (genvar n = 0; n < NODES; n++) begin : gen_node
      if (level == 1) begin : gen_leaf
        assign valid[n] = candidates[2 * n] || candidates[2 * n + 1];
        assign index[n] = !candidates[2 * n];
      end else begin : gen_join
        assign valid[n] = gen_level[level - 1].valid[2 * n] || gen_level[level - 1].valid[2 * n + 1];
        assign index[n] = gen_level[level - 1].valid[2 * n] ? {1'b0, gen_level[level - 1].index[2 * n]} : {1'b1, gen_level[level - 1].index[2 * n + 1]};
      end
    end
  end

  assign any_request = gen_level[LEVELS].valid[0];
  assign winner      = gen_level[LEVELS].index[0][BUCKET_BITS-1:0];
  assign grant       = any_request && allow;

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= grant;
  end

  // The gate also opens during reset, so the synchronous reset still reaches
  // the winner and the priority mask.
  logic grant_clk;

  ruo_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      grant_bucket <= '0;
      above_last   <= '0;
    end else begin
      grant_bucket <= winner;

      for (int b = 1; b < SPAN; b++)
        above_last[b] <= BUCKET_BITS'(b) > winner;
    end
  end

endmodule
