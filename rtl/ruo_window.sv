// ----------------------------------------------------------------------------
// ruo_window.sv
// Eight-entry combining window of one lane
// ----------------------------------------------------------------------------

module ruo_window
  import ruo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // lookup
  input  logic                    update_valid,
  input  logic [KID_W+VID_W-1:0]  update_key,
  input  logic [OPND_W-1:0]       update_value,
  input  logic                    update_last,
  output logic                    hit,
  output logic [WINDOW-1:0]       hit_entry,

  // eviction and flush
  input  logic [WINDOW-1:0]       busy,
  input  logic                    egress_room,
  output logic                    send_valid,
  output logic [KID_W+VID_W-1:0]  send_key,
  output logic [OPND_W-1:0]       send_partial0,
  output logic [OPND_W-1:0]       send_partial1,

  // reduction read
  input  logic [WINDOW-1:0]       read_entry,
  output logic [OPND_W-1:0]       read_partial0,
  output logic [OPND_W-1:0]       read_partial1,
  output logic                    read_parity,

  // write-back
  input  logic                    toggle_valid,
  input  logic                    quick_valid,
  input  logic [OPND_W-1:0]       quick_value,
  input  logic                    sum_valid,
  input  logic [WINDOW-1:0]       sum_entry,
  input  logic                    sum_target,
  input  logic [OPND_W-1:0]       sum_value,

  output logic                    empty
);

  localparam int KEY_W = KID_W + VID_W;

  // An unused second partial sum holds -0, the identity of FP32 add.
  localparam logic [OPND_W-1:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic [WINDOW-1:0]  entry_valid;
  logic [WINDOW-1:0]  entry_pending;
  logic [WINDOW-1:0]  entry_parity;
  logic [KEY_W-1:0]   entry_key      [WINDOW];
  logic [OPND_W-1:0]  entry_partial0 [WINDOW];
  logic [OPND_W-1:0]  entry_partial1 [WINDOW];

  // ==========================================================================
  // Allocation order
  // ==========================================================================

  // older[i][j] is set when entry i was allocated before entry j. Only the
  // upper triangle is stored.
  logic [WINDOW-1:0]              allocate;
  logic [WINDOW-1:0][WINDOW-1:0]  older;

  for (genvar i = 0; i < WINDOW; i++) begin : g_order_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < WINDOW; j++) begin : g_order_column
      logic earlier;
      always_ff @(posedge clk) begin
        if (allocate[i]) begin
          earlier <= 1'b0;
        end else if (allocate[j]) begin
          earlier <= 1'b1;
        end
      end
      assign older[i][j] = earlier;
      assign older[j][i] = !earlier;
    end
  end

  // ==========================================================================
  // Candidate for eviction or flush
  // ==========================================================================

  // The oldest entry without a hit in flight. Pending entries are always
  // older than the rest, so a pending candidate is the next flush.
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] candidate;
  logic              candidate_pending;

  assign eligible = entry_valid & ~busy;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      candidate[i] = eligible[i];
      for (int j = 0; j < WINDOW; j++) begin
        if (j != i) begin
          candidate[i] = candidate[i] && (!eligible[j] || older[i][j]);
        end
      end
    end
  end

  assign candidate_pending = |(candidate & entry_pending);

  // first free entry
  logic [WINDOW-1:0] free_entry;
  logic              window_full;

  always_comb begin
    free_entry = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_entry = '0;
        free_entry[i] = 1'b1;
      end
    end
  end

  assign window_full = &entry_valid;

  // ==========================================================================
  // Key match and decision
  // ==========================================================================

  logic [WINDOW-1:0] key_match;
  logic              miss;
  logic              evict;
  logic              candidate_hit;
  logic              flush;
  logic [WINDOW-1:0] release_entry;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      key_match[i] = entry_valid[i] && (entry_key[i] == update_key);
    end
  end

  assign hit_entry     = key_match;
  assign hit           = update_valid && (key_match != '0);
  assign miss          = update_valid && (key_match == '0);
  assign evict         = miss && window_full;
  assign allocate      = !miss ? '0 : (window_full ? candidate : free_entry);
  assign candidate_hit = update_valid && ((key_match & candidate) != '0);

  // A hit on the candidate holds back its flush, to avoid losing the operand
  // in flight. A pending entry that is hit stays pending and leaves after the
  // write-back.
  assign flush         = !evict && candidate_pending && !candidate_hit && egress_room;
  assign release_entry = flush ? candidate : '0;
  assign send_valid    = evict || flush;

  // candidate contents
  always_comb begin
    send_key      = '0;
    send_partial0 = '0;
    send_partial1 = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (candidate[i]) begin
        send_key      = send_key | entry_key[i];
        send_partial0 = send_partial0 | entry_partial0[i];
        send_partial1 = send_partial1 | entry_partial1[i];
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [WINDOW-1:0] valid_next;

  assign valid_next = (entry_valid | allocate) & ~release_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_pending <= '0;
    end else begin
      entry_valid <= valid_next;
      if (update_valid && update_last) begin
        entry_pending <= valid_next;
      end else begin
        entry_pending <= entry_pending & ~allocate & ~release_entry;
      end
    end
  end

  assign empty = entry_valid == '0;

  // ==========================================================================
  // Entry contents
  // ==========================================================================

  // key and partial sums, gated per entry
  logic [WINDOW-1:0] partial0_write;
  logic [WINDOW-1:0] partial0_sum;
  logic [WINDOW-1:0] partial1_write;

  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic              key_clk;
    logic              partial0_clk;
    logic              partial1_clk;
    logic [KEY_W-1:0]  key;
    logic [OPND_W-1:0] partial0;
    logic [OPND_W-1:0] partial1;

    assign partial0_sum[i]   = sum_valid && sum_entry[i] && !sum_target;
    assign partial0_write[i] = allocate[i] || (quick_valid && read_entry[i]) || partial0_sum[i];
    assign partial1_write[i] = allocate[i] || (sum_valid && sum_entry[i] && sum_target);

    // key
    ruo_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= update_key;
    end

    // first partial sum
    ruo_clock_gate u_partial0_gate (
      .clk         (clk),
      .enable      (partial0_write[i]),
      .test_enable (scan_en),
      .gated_clk   (partial0_clk)
    );

    // A stage 2 sum wins over a stage 1 result for the same entry.
    always_ff @(posedge partial0_clk) begin
      if (allocate[i]) begin
        partial0 <= update_value;
      end else if (partial0_sum[i]) begin
        partial0 <= sum_value;
      end else begin
        partial0 <= quick_value;
      end
    end

    // second partial sum
    ruo_clock_gate u_partial1_gate (
      .clk         (clk),
      .enable      (partial1_write[i]),
      .test_enable (scan_en),
      .gated_clk   (partial1_clk)
    );

    always_ff @(posedge partial1_clk) begin
      if (allocate[i]) begin
        partial1 <= NEGATIVE_ZERO;
      end else begin
        partial1 <= sum_value;
      end
    end

    assign entry_key[i]      = key;
    assign entry_partial0[i] = partial0;
    assign entry_partial1[i] = partial1;
  end

  // parity
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (allocate[i]) begin
        entry_parity[i] <= 1'b1;
      end else if (toggle_valid && read_entry[i]) begin
        entry_parity[i] <= !entry_parity[i];
      end
    end
  end

  // reduction read
  always_comb begin
    read_partial0 = '0;
    read_partial1 = '0;
    read_parity   = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      if (read_entry[i]) begin
        read_partial0 = read_partial0 | entry_partial0[i];
        read_partial1 = read_partial1 | entry_partial1[i];
        read_parity   = read_parity | entry_parity[i];
      end
    end
  end

endmodule
