// ----------------------------------------------------------------------------
// ruo_idle_monitor.sv
// Engine idle detection
// ----------------------------------------------------------------------------

module ruo_idle_monitor
  import ruo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ingress_empty,
  input  logic             credits_full,
  input  logic [BANKS-1:0] bank_idle,
  input  logic             apply_idle,
  output logic             engine_idle,
  output logic             idle
);

  localparam int IDLE_CYCLES = 16;

  logic [BANKS-1:0] bank_idle_seen;
  logic             apply_idle_seen;
  logic [4:0]       idle_count;

  // input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_idle_seen  <= '0;
      apply_idle_seen <= 1'b0;
    end else begin
      bank_idle_seen  <= bank_idle;
      apply_idle_seen <= apply_idle;
    end
  end

  assign engine_idle = ingress_empty & credits_full & (&bank_idle_seen) & apply_idle_seen;

  // consecutive idle cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle       <= 1'b0;
    end else if (!engine_idle) begin
      idle_count <= '0;
      idle       <= 1'b0;
    end else if (idle_count != 5'(IDLE_CYCLES)) begin
      idle_count <= idle_count + 5'd1;
      idle       <= idle_count == 5'(IDLE_CYCLES - 1);
    end
  end

endmodule
