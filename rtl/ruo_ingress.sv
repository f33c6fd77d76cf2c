// ----------------------------------------------------------------------------
// ruo_ingress.sv
// Ingress skid buffer, hashing, bank credits and issue
// ----------------------------------------------------------------------------

module ruo_ingress
  import ruo_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             close,
  input  logic [4:0]                       range_shift,

  input  logic                             rx_valid,
  output logic                             rx_ready,
  input  logic [2*UPD_W-1:0]               rx_data,

  output logic [BANKS-1:0][1:0]            enq_valid,
  output logic [BANKS-1:0][2*UPD_W-1:0]    enq_data,
  output logic [BANKS-1:0][11:0]           enq_bucket,
  input  logic [BANKS-1:0][1:0]            enq_credit,

  output logic                             accepted,
  output logic                             empty,
  output logic                             credits_full
);

  localparam int CREDIT_W = $clog2(ENQ_DEPTH + 1);

  logic                              rx_accept;
  logic [1:0][2*UPD_W-1:0]           skid_entry;
  logic                              skid_write_pointer;
  logic                              skid_read_pointer;
  logic [1:0]                        skid_count;
  logic [1:0]                        skid_count_next;
  logic                              skid_pop;
  logic [2*UPD_W-1:0]                skid_head;

  logic [1:0][1:0]                   head_bank;
  logic [1:0][5:0]                   head_bucket;

  logic                              stage_valid;
  logic [2*UPD_W-1:0]                stage_data;
  logic [1:0][5:0]                   stage_bucket;
  logic [1:0][BANKS-1:0]             stage_target;
  logic [BANKS-1:0]                  stage_need_any;
  logic [BANKS-1:0]                  stage_need_two;
  logic                              stage_load;
  logic                              issue;

  logic [BANKS-1:0][CREDIT_W-1:0]    credit;
  logic [BANKS-1:0][CREDIT_W-1:0]    credit_kept;
  logic [BANKS-1:0][CREDIT_W-1:0]    credit_taken;
  logic [BANKS-1:0]                  credit_one;
  logic [BANKS-1:0]                  credit_two;
  logic [BANKS-1:0]                  credit_ok;
  logic [BANKS-1:0][1:0]             credit_return;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  assign rx_accept = rx_valid & rx_ready;
  assign accepted  = rx_accept;
  assign skid_pop  = (skid_count != 2'd0) & stage_load;
  assign skid_head = skid_entry[skid_read_pointer];

  assign skid_count_next = skid_count + {1'b0, rx_accept} - {1'b0, skid_pop};

  // The entry under the write pointer loads rx_data whenever it is free, so
  // rx_valid only steers the pointers and never the 128-bit enables.
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2)
      skid_entry[skid_write_pointer] <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= 2'd0;
      rx_ready           <= 1'b0;
    end else begin
      if (rx_accept)
        skid_write_pointer <= ~skid_write_pointer;
      if (skid_pop)
        skid_read_pointer <= ~skid_read_pointer;
      skid_count <= skid_count_next;
      rx_ready   <= ~close & (skid_count_next != 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Hash stage
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : g_hash
    ruo_hash u_hash (
      .vertex      (skid_head[slot*UPD_W + VID_LSB +: VID_W]),
      .range_shift (range_shift),
      .bank        (head_bank[slot]),
      .bucket      (head_bucket[slot])
    );
  end

  assign stage_load = ~stage_valid | issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (stage_load)
      stage_valid <= skid_count != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      stage_data   <= skid_head;
      stage_bucket <= head_bucket;
      for (int slot = 0; slot < 2; slot++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          stage_target[slot][bank] <= head_bank[slot] == 2'(bank);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        stage_need_any[bank] <= (head_bank[0] == 2'(bank)) | (head_bank[1] == 2'(bank));
        stage_need_two[bank] <= (head_bank[0] == 2'(bank)) & (head_bank[1] == 2'(bank));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank credits
  // --------------------------------------------------------------------------

  // Credit returns are taken into flops first because the banks lie far
  // from the ingress column. The loop stays well inside the 16 credits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= enq_credit;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_ok[bank] = ~stage_need_any[bank] | (stage_need_two[bank] ? credit_two[bank] : credit_one[bank]);
    end
  end

  assign issue = stage_valid & (&credit_ok);

  // Both outcomes of the issue decision are prepared in parallel, so the
  // late issue signal only selects between them.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_kept[bank]  = credit[bank] + CREDIT_W'(credit_return[bank][0]) + CREDIT_W'(credit_return[bank][1]);
      credit_taken[bank] = credit_kept[bank] - (stage_need_two[bank] ? CREDIT_W'(2) : CREDIT_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        credit[bank]     <= CREDIT_W'(ENQ_DEPTH);
        credit_one[bank] <= 1'b1;
        credit_two[bank] <= 1'b1;
      end else if (issue & stage_need_any[bank]) begin
        credit[bank]     <= credit_taken[bank];
        credit_one[bank] <= credit_taken[bank] >= CREDIT_W'(1);
        credit_two[bank] <= credit_taken[bank] >= CREDIT_W'(2);
      end else begin
        credit[bank]     <= credit_kept[bank];
        credit_one[bank] <= credit_kept[bank] >= CREDIT_W'(1);
        credit_two[bank] <= credit_kept[bank] >= CREDIT_W'(2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue registers
  // --------------------------------------------------------------------------

  // Each bank has its own copy, so the copies can be placed at the banks'
  // enqueue pins. A copy loads whenever the waiting beat carries one of its
  // updates, issued or not, which keeps the issue decision off its enables.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n)
        enq_valid[bank] <= 2'b00;
      else if (issue)
        enq_valid[bank] <= {stage_target[1][bank], stage_target[0][bank]};
      else
        enq_valid[bank] <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (stage_valid & stage_need_any[bank]) begin
        enq_data[bank]   <= stage_data;
        enq_bucket[bank] <= {stage_bucket[1], stage_bucket[0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle terms
  // --------------------------------------------------------------------------

  always_comb begin
    credits_full = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      credits_full = credits_full & (credit[bank] == CREDIT_W'(ENQ_DEPTH));
    end
  end

  assign empty = (skid_count == 2'd0) & ~stage_valid & (enq_valid == '0);

endmodule
