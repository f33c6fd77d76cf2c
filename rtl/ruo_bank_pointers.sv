// ----------------------------------------------------------------------------
// ruo_bank_pointers.sv
// Bucket head, tail, count, age and eligibility
// ----------------------------------------------------------------------------

module ruo_bank_pointers
  import ruo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic [AGE_BITS-1:0]    age_limit,
  input  logic [SLOT_BITS:0]     low_water,
  input  logic                   drain_all,

  // enqueue
  input  logic [BUCKET_BITS-1:0] enq_bucket0,
  input  logic [BUCKET_BITS-1:0] enq_bucket1,
  input  logic                   enq_accept0,
  input  logic                   enq_accept1,
  output logic [SLOT_BITS-1:0]   enq_tail0,
  output logic [SLOT_BITS-1:0]   enq_tail1,
  output logic                   enq_full0,
  output logic                   enq_almost_full0,
  output logic                   enq_full1,

  // grant snapshot
  input  logic                   grant_valid,
  input  logic [BUCKET_BITS-1:0] grant_bucket,
  output logic [SLOT_BITS-1:0]   grant_head,
  output logic [SLOT_BITS:0]     grant_count,

  // drain
  input  logic                   read_issue,
  input  logic [BUCKET_BITS-1:0] read_bucket,
  input  logic                   drain_busy,
  input  logic [BUCKET_BITS-1:0] drain_bucket,

  output logic [BUCKETS-1:0]     eligible,
  output logic                   any_nonempty
);

  localparam int TICK_BITS  = 4;
  localparam int HIGH_WATER = SLOTS - 4;

  logic [BUCKETS-1:0][SLOT_BITS-1:0] head;
  logic [BUCKETS-1:0][SLOT_BITS-1:0] tail;
  logic [BUCKETS-1:0][SLOT_BITS:0]   count;
  logic [BUCKETS-1:0][AGE_BITS-1:0]  age;

  logic [BUCKETS-1:0]                first_added;
  logic [BUCKETS-1:0]                second_added;
  logic [BUCKETS-1:0][1:0]           added;
  logic [BUCKETS-1:0]                removed;
  logic [BUCKETS-1:0]                snapshot;
  logic [BUCKETS-1:0]                nonempty;
  logic [BUCKETS-1:0]                masked;
  logic [BUCKETS-1:0]                full;
  logic [BUCKETS-1:0]                aged;
  logic [BUCKETS-1:0]                due;
  logic [BUCKETS-1:0]                above_low_water;
  logic [BUCKETS-1:0]                overdue;
  logic [BUCKETS-1:0]                urgent;
  logic [BUCKETS-1:0]                near_full;
  logic                              ageing;

  logic [SLOT_BITS-1:0]              next_head;
  logic [TICK_BITS-1:0]              tick_count;
  logic                              tick;

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------

  assign enq_tail0        = tail[enq_bucket0];
  assign enq_tail1        = tail[enq_bucket1];
  assign enq_full0        = count[enq_bucket0] == (SLOT_BITS + 1)'(SLOTS);
  assign enq_almost_full0 = count[enq_bucket0] >= (SLOT_BITS + 1)'(SLOTS - 1);
  assign enq_full1        = count[enq_bucket1] == (SLOT_BITS + 1)'(SLOTS);

  assign grant_head  = head[grant_bucket];
  assign grant_count = count[grant_bucket];

  // A full bucket advances by 16, which leaves the head where it was.
  assign next_head = grant_head + grant_count[SLOT_BITS-1:0];

  // --------------------------------------------------------------------------
  // Per-bucket events
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      first_added[b]  = enq_accept0 && (enq_bucket0 == BUCKET_BITS'(b));
      second_added[b] = enq_accept1 && (enq_bucket1 == BUCKET_BITS'(b));
      added[b]        = 2'(first_added[b]) + 2'(second_added[b]);
      removed[b]      = read_issue && (read_bucket == BUCKET_BITS'(b));
      snapshot[b]     = grant_valid && (grant_bucket == BUCKET_BITS'(b));
      nonempty[b]     = count[b] != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Age prescaler
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_count <= '0;
    else
      tick_count <= tick_count + 1'b1;
  end

  assign tick = tick_count == TICK_BITS'(AGE_TICK - 1);

  // --------------------------------------------------------------------------
  // Pointer registers
  // --------------------------------------------------------------------------

  // The count includes updates that a grant has claimed but not yet read.
  // A slot is freed only when its read issues, so the enqueue can never
  // overwrite an update that is still waiting for a lane credit.
  //
  // Each bucket has its own clock gate, and the prescaler tick opens all of
  // them. A bucket that has just emptied can keep a stale age until the next
  // tick. This is harmless because only a non-empty bucket is judged by its
  // age, and the first enqueue into an empty bucket clears the age.
  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    logic                  bucket_clk;
    logic                  change;
    logic [SLOT_BITS-1:0]  head_bits;
    logic [SLOT_BITS-1:0]  tail_bits;
    logic [SLOT_BITS:0]    count_bits;
    logic [AGE_BITS-1:0]   age_bits;

    assign change = !rst_n || clear || tick || snapshot[b] || removed[b] || (added[b] != '0);

    ruo_clock_gate u_gate (
      .clk         (clk),
      .enable      (change),
      .test_enable (scan_en),
      .gated_clk   (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (!rst_n || clear) begin
        head_bits  <= '0;
        tail_bits  <= '0;
        count_bits <= '0;
        age_bits   <= '0;
      end else begin
        tail_bits  <= tail_bits + SLOT_BITS'(added[b]);
        count_bits <= count_bits + (SLOT_BITS + 1)'(added[b]) - (SLOT_BITS + 1)'(removed[b]);

        if (snapshot[b])
          head_bits <= next_head;

        if (snapshot[b] || !nonempty[b])
          age_bits <= '0;
        else if (tick && (age_bits != '1))
          age_bits <= age_bits + 1'b1;
      end
    end

    assign head[b]  = head_bits;
    assign tail[b]  = tail_bits;
    assign count[b] = count_bits;
    assign age[b]   = age_bits;
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  assign ageing = (age_limit != '0) || drain_all;

  // The bucket in the grant stage or still being read is left out, because
  // its count includes updates that the drain has already claimed.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      masked[b]           = snapshot[b] || (drain_busy && (drain_bucket == BUCKET_BITS'(b)));
      full[b]             = count[b] == (SLOT_BITS + 1)'(SLOTS);
      aged[b]             = (age_limit != '0) && (age[b] >= age_limit);
      due[b]              = nonempty[b] && !masked[b] && (full[b] || aged[b] || drain_all);
      above_low_water[b]  = nonempty[b] && !masked[b] && (low_water != '0) && (count[b] >= low_water);
      overdue[b]          = ageing && nonempty[b] && (age[b] == '1);
      urgent[b]           = !masked[b] && (full[b] || overdue[b]);
      near_full[b]        = above_low_water[b] && (count[b] >= (SLOT_BITS + 1)'(HIGH_WATER));
    end
  end

  // Buckets at or above the low-water mark join only while no bucket is due
  // by the other rules.
  //
  // A full bucket stops the in-order input FIFO at its next update. With both
  // lanes loaded to one update per cycle, plain rotation over aged and
  // low-water buckets can hold such a bucket back long enough to use up the
  // top's credits for this bank. Full buckets therefore go first, and with
  // the low-water rule on, buckets near full (HIGH_WATER or more) go ahead
  // of aged ones.
  //
  // Hot buckets can keep the first two classes busy for good, so a due
  // bucket whose age has saturated joins the full ones. The rotation then
  // reaches it within 63 other grants.
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      eligible <= '0;
    else if (urgent != '0)
      eligible <= urgent;
    else if (near_full != '0)
      eligible <= near_full;
    else if (due != '0)
      eligible <= due;
    else
      eligible <= above_low_water;
  end

  assign any_nonempty = nonempty != '0;

endmodule
