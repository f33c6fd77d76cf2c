// ----------------------------------------------------------------------------
// ruo_egress.sv
// Atomic formation and egress skid buffer
// ----------------------------------------------------------------------------

module ruo_egress
  import ruo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    send_valid,
  input  logic [KID_W+VID_W-1:0]  send_key,
  input  logic [OPND_W-1:0]       send_partial0,
  input  logic [OPND_W-1:0]       send_partial1,
  output logic                    room,
  output logic                    empty,

  output logic [KID_W-1:0]        kernel,
  input  logic [DESC_W-1:0]       descriptor,

  output logic                    mem_valid,
  input  logic                    mem_ready,
  output logic [127:0]            mem_data,
  output logic                    sent
);

  localparam int KEY_W  = KID_W + VID_W;
  localparam int WORD_W = 104;
  localparam int SKID   = 3;

  // ==========================================================================
  // Stage 1: descriptor, address, partial sum add
  // ==========================================================================

  logic              first_valid;
  logic [KEY_W-1:0]  first_key;
  logic [OPND_W-1:0] first_partial0;
  logic [OPND_W-1:0] first_partial1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_key      <= send_key;
    first_partial0 <= send_partial0;
    first_partial1 <= send_partial1;
  end

  logic [VID_W-1:0] vertex;
  logic [2:0]       reduction;
  logic [1:0]       size_log2;
  logic [7:0]       opcode;
  logic [63:0]      base;
  logic [63:0]      offset;
  logic [63:0]      address;

  assign kernel    = first_key[KEY_W-1 -: KID_W];
  assign vertex    = first_key[VID_W-1:0];
  assign reduction = descriptor[DESC_RED_LSB +: 3];
  assign size_log2 = descriptor[DESC_SIZE_LSB +: 2];
  assign opcode    = descriptor[DESC_OPC_LSB +: 8];
  assign base      = descriptor[DESC_BASE_LSB +: 64];
  assign offset    = {36'd0, vertex} << size_log2;
  assign address   = base + offset;

  logic [OPND_W-1:0] partial_sum;

  ruo_fp32_add u_add (
    .clk       (clk),
    .operand_a (first_partial0),
    .operand_b (first_partial1),
    .sum       (partial_sum)
  );

  // ==========================================================================
  // Stage 2: value select
  // ==========================================================================

  logic              second_valid;
  logic [63:0]       second_address;
  logic [7:0]        second_opcode;
  logic [OPND_W-1:0] second_partial0;
  logic              second_float_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_address   <= address;
    second_opcode    <= opcode;
    second_partial0  <= first_partial0;
    second_float_add <= reduction == RED_FP_ADD;
  end

  logic [OPND_W-1:0] value;
  logic [WORD_W-1:0] word;

  assign value = second_float_add ? partial_sum : second_partial0;
  assign word  = {second_opcode, value, second_address};

  // ==========================================================================
  // Output register and skid buffer
  // ==========================================================================

  logic              out_valid;
  logic [WORD_W-1:0] out_word;
  logic [WORD_W-1:0] skid_word [SKID];
  logic [1:0]        skid_head;
  logic [1:0]        skid_tail;
  logic [1:0]        skid_count;
  logic              skid_any;
  logic              out_free;
  logic              skid_pop;
  logic              skid_push;

  assign skid_any  = skid_count != 2'd0;
  assign out_free  = !out_valid || mem_ready;
  assign skid_pop  = out_free && skid_any;
  assign skid_push = second_valid && !(out_free && !skid_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_head  <= 2'd0;
      skid_tail  <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid <= skid_any || second_valid;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // The tail slot is always free when a word arrives, so it is written
  // without waiting for mem_ready. Only the pointers depend on the handshake.
  for (genvar slot = 0; slot < SKID; slot++) begin : g_skid
    logic              slot_clk;
    logic [WORD_W-1:0] stored;

    ruo_clock_gate u_gate (
      .clk         (clk),
      .enable      (second_valid && (skid_tail == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= word;
    end

    assign skid_word[slot] = stored;
  end

  // output word
  logic out_clk;

  ruo_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= skid_any ? skid_word[skid_head] : word;
  end

  assign mem_valid = out_valid;
  assign mem_data  = {24'd0, out_word};

  // ==========================================================================
  // Reservation count
  // ==========================================================================

  // Every atomic holds a place from issue to handshake. Four places cover
  // the three-cycle loop from issue to a counted handshake, so a lane with
  // mem_ready held high never waits, and the skid buffer takes everything in
  // flight when mem_ready falls.
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       leave;

  assign leave         = out_valid && mem_ready;
  assign reserved_next = reserved + 3'(send_valid) - 3'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      room     <= 1'b1;
      sent     <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room     <= reserved_next != 3'(SKID + 1);
      sent     <= leave;
    end
  end

  assign empty = reserved == 3'd0;

endmodule
