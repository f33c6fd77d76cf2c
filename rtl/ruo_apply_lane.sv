// ----------------------------------------------------------------------------
// ruo_apply_lane.sv
// Combining lane for two banks
// ----------------------------------------------------------------------------

module ruo_apply_lane
  import ruo_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [1:0]                  drn_valid,
  input  logic [1:0][UPD_W-1:0]       drn_data,
  input  logic [1:0]                  drn_last,
  output logic [1:0]                  drn_credit,

  output logic [KID_W-1:0]            match_kernel,
  input  logic [2:0]                  match_reduction,
  output logic [KID_W-1:0]            egress_kernel,
  input  logic [DESC_W-1:0]           egress_descriptor,

  output logic                        mem_valid,
  input  logic                        mem_ready,
  output logic [127:0]                mem_data,

  output logic                        stat_combined,
  output logic                        stat_sent,
  output logic                        empty
);

  localparam int KEY_W = KID_W + VID_W;

  // ==========================================================================
  // Bank buffers
  // ==========================================================================

  logic [1:0]            nonempty;
  logic [1:0][UPD_W-1:0] head_data;
  logic [1:0]            head_last;
  logic [1:0]            pop_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer
    ruo_lane_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (drn_valid[bank]),
      .write_data  (drn_data[bank]),
      .write_last  (drn_last[bank]),
      .pop         (pop_bank[bank]),
      .nonempty    (nonempty[bank]),
      .head_data   (head_data[bank]),
      .head_last   (head_last[bank]),
      .credit      (drn_credit[bank])
    );
  end

  // ==========================================================================
  // Bank choice and pop
  // ==========================================================================

  // The lane stays on one bank until that bank's bucket ends, then moves to
  // the other bank if it holds anything.
  logic             serving;
  logic             in_bucket;
  logic             source;
  logic             pop;
  logic             egress_room;
  logic [UPD_W-1:0] update;
  logic             update_last;

  assign source      = (!in_bucket && nonempty[!serving]) ? !serving : serving;
  assign pop         = nonempty[source] && egress_room;
  assign pop_bank[0] = pop && !source;
  assign pop_bank[1] = pop && source;
  assign update      = head_data[source];
  assign update_last = head_last[source];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving   <= 1'b0;
      in_bucket <= 1'b0;
    end else if (pop) begin
      serving   <= source;
      in_bucket <= !update_last;
    end
  end

  // ==========================================================================
  // Match stage
  // ==========================================================================

  logic [KEY_W-1:0]  update_key;
  logic [OPND_W-1:0] operand;
  logic [2:0]        reduction;
  logic              float_operand;
  logic [OPND_W-1:0] canonical;
  logic [OPND_W-1:0] update_value;

  assign update_key   = {update[KID_LSB +: KID_W], update[VID_LSB +: VID_W]};
  assign operand      = update[OPND_LSB +: OPND_W];
  assign match_kernel = update[KID_LSB +: KID_W];
  assign reduction    = match_reduction;

  // FP32 operands are canonicalized on entry
  assign float_operand = (reduction == RED_FP_ADD) || (reduction == RED_FP_MIN) || (reduction == RED_FP_MAX);

  always_comb begin
    if (operand[30:23] == 8'd0) begin
      canonical = {operand[31], 31'd0};
    end else if ((operand[30:23] == 8'hFF) && (operand[22:0] != 23'd0)) begin
      canonical = 32'h7FC0_0000;
    end else begin
      canonical = operand;
    end
  end

  assign update_value = float_operand ? canonical : operand;

  // window
  logic              hit;
  logic [WINDOW-1:0] hit_entry;
  logic [WINDOW-1:0] busy;
  logic              send_valid;
  logic [KEY_W-1:0]  send_key;
  logic [OPND_W-1:0] send_partial0;
  logic [OPND_W-1:0] send_partial1;
  logic [WINDOW-1:0] reduce_entry;
  logic [OPND_W-1:0] read_partial0;
  logic [OPND_W-1:0] read_partial1;
  logic              read_parity;
  logic              toggle_valid;
  logic              quick_valid;
  logic [OPND_W-1:0] quick_value;
  logic              sum_valid;
  logic [WINDOW-1:0] sum_entry;
  logic              sum_target;
  logic [OPND_W-1:0] sum_value;
  logic              window_empty;

  ruo_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .update_valid  (pop),
    .update_key    (update_key),
    .update_value  (update_value),
    .update_last   (update_last),
    .hit           (hit),
    .hit_entry     (hit_entry),
    .busy          (busy),
    .egress_room   (egress_room),
    .send_valid    (send_valid),
    .send_key      (send_key),
    .send_partial0 (send_partial0),
    .send_partial1 (send_partial1),
    .read_entry    (reduce_entry),
    .read_partial0 (read_partial0),
    .read_partial1 (read_partial1),
    .read_parity   (read_parity),
    .toggle_valid  (toggle_valid),
    .quick_valid   (quick_valid),
    .quick_value   (quick_value),
    .sum_valid     (sum_valid),
    .sum_entry     (sum_entry),
    .sum_target    (sum_target),
    .sum_value     (sum_value),
    .empty         (window_empty)
  );

  // ==========================================================================
  // ALU stage 1
  // ==========================================================================

  logic              reduce_valid;
  logic [2:0]        reduce_reduction;
  logic [OPND_W-1:0] reduce_operand;
  logic              reduce_float_add;
  logic [OPND_W-1:0] accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    reduce_entry     <= hit_entry;
    reduce_reduction <= reduction;
    reduce_operand   <= update_value;
  end

  // Successive FP32-add hits alternate between the two partial sums, so a
  // hit never waits for the previous one to leave stage 2.
  assign reduce_float_add = reduce_reduction == RED_FP_ADD;
  assign accumulator      = (reduce_float_add && read_parity) ? read_partial1 : read_partial0;
  assign toggle_valid     = reduce_valid && reduce_float_add;
  assign quick_valid      = reduce_valid && !reduce_float_add;

  ruo_reduce_alu u_alu (
    .clk         (clk),
    .reduction   (reduce_reduction),
    .accumulator (accumulator),
    .operand     (reduce_operand),
    .result      (quick_value),
    .sum         (sum_value)
  );

  // ==========================================================================
  // ALU stage 2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= toggle_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_entry  <= reduce_entry;
    sum_target <= read_parity;
  end

  assign busy = (reduce_valid ? reduce_entry : '0) | (sum_valid ? sum_entry : '0);

  // ==========================================================================
  // Egress
  // ==========================================================================

  logic egress_empty;

  ruo_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid),
    .send_key      (send_key),
    .send_partial0 (send_partial0),
    .send_partial1 (send_partial1),
    .room          (egress_room),
    .empty         (egress_empty),
    .kernel        (egress_kernel),
    .descriptor    (egress_descriptor),
    .mem_valid     (mem_valid),
    .mem_ready     (mem_ready),
    .mem_data      (mem_data),
    .sent          (stat_sent)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_combined <= 1'b0;
    end else begin
      stat_combined <= hit;
    end
  end

  assign empty = (nonempty == 2'b00) && !reduce_valid && !sum_valid && window_empty && egress_empty;

endmodule
