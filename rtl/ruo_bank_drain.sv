// ----------------------------------------------------------------------------
// ruo_bank_drain.sv
// Drain reads, lane credits and output port
// ----------------------------------------------------------------------------

module ruo_bank_drain
  import ruo_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // grant snapshot
  input  logic                          grant_valid,
  input  logic [BUCKET_BITS-1:0]        grant_bucket,
  input  logic [SLOT_BITS-1:0]          grant_head,
  input  logic [SLOT_BITS:0]            grant_count,
  output logic                          allow,

  // pointer update
  output logic                          read_issue,
  output logic [BUCKET_BITS-1:0]        read_bucket,
  output logic                          drain_busy,
  output logic [BUCKET_BITS-1:0]        drain_bucket,

  // SRAM read port
  output logic [SRAMS-1:0]              read_en,
  output logic [ROW_BITS-1:0]           read_row,
  input  logic [SRAMS-1:0][UPD_W-1:0]   read_data,

  // lane
  output logic                          drn_valid,
  output logic [UPD_W-1:0]              drn_data,
  output logic                          drn_last,
  input  logic                          drn_credit,

  output logic                          idle
);

  localparam int CREDIT_BITS = 4;
  localparam int SRAM_BITS   = SLOT_BITS - 1;

  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;
  logic                   two_credits;

  logic [SLOT_BITS-1:0]   slot;
  logic [SLOT_BITS:0]     remaining;
  logic [SLOT_BITS-1:0]   current_slot;
  logic [SLOT_BITS:0]     current_remaining;
  logic                   current_last;

  logic                   read_valid;
  logic [SRAM_BITS-1:0]   read_sram;
  logic                   read_last;
  logic                   data_valid;
  logic [SRAM_BITS-1:0]   data_sram;
  logic                   data_last;

  // --------------------------------------------------------------------------
  // Lane credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_BITS'(LANE_CREDITS);
    end else begin
      credit_in <= drn_credit;
      credits   <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(read_issue);
    end
  end

  // The returned credit is usable in the cycle it leaves the input flop.
  assign credit_ok   = (credits != '0) || credit_in;
  assign two_credits = (credits > CREDIT_BITS'(1)) || ((credits == CREDIT_BITS'(1)) && credit_in);

  // --------------------------------------------------------------------------
  // Read sequencing
  // --------------------------------------------------------------------------

  // A grant in the snapshot stage always has a count of at least one and an
  // unclaimed credit, so its first read issues in that cycle.
  assign read_bucket       = grant_valid ? grant_bucket : drain_bucket;
  assign current_slot      = grant_valid ? grant_head : slot;
  assign current_remaining = grant_valid ? grant_count : remaining;
  assign current_last      = current_remaining == (SLOT_BITS + 1)'(1);
  assign read_issue        = credit_ok && (grant_valid || (remaining != '0));

  // The next grant may come in the cycle of the last read, if one more credit
  // is free for it. Consecutive buckets then read back to back.
  assign allow = (!grant_valid && (remaining == '0) && credit_ok) || (read_issue && current_last && two_credits);

  always_ff @(posedge clk) begin
    if (!rst_n)
      remaining <= '0;
    else
      remaining <= current_remaining - (SLOT_BITS + 1)'(read_issue);
  end

  always_ff @(posedge clk) begin
    drain_bucket <= read_bucket;
    slot         <= current_slot + SLOT_BITS'(read_issue);
  end

  assign drain_busy = remaining != '0;

  // --------------------------------------------------------------------------
  // Read address, data select and port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      drn_valid  <= 1'b0;
      drn_last   <= 1'b0;
    end else begin
      read_valid <= read_issue;
      data_valid <= read_valid;
      drn_valid  <= data_valid;
      drn_last   <= data_valid && data_last;
    end
  end

  always_ff @(posedge clk) begin
    read_row  <= {read_bucket, current_slot[SLOT_BITS-1]};
    read_sram <= current_slot[SRAM_BITS-1:0];
    read_last <= current_last;
    data_sram <= read_sram;
    data_last <= read_last;
  end

  // port data
  logic data_clk;

  ruo_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    drn_data <= read_data[data_sram];
  end

  always_comb begin
    for (int s = 0; s < SRAMS; s++)
      read_en[s] = read_valid && (read_sram == SRAM_BITS'(s));
  end

  assign idle = !grant_valid && !drain_busy && !read_valid && !data_valid && !drn_valid && !credit_in && (credits == CREDIT_BITS'(LANE_CREDITS));

endmodule
