// ----------------------------------------------------------------------------
// ruo_reset_sync.sv
// Reset synchronizer with release stretch
// ----------------------------------------------------------------------------

module ruo_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_seen,
  output logic reset_pending,
  output logic reset_out_n
);

  localparam int STRETCH_CYCLES = 8;

  logic       reset_synced;
  logic [3:0] stretch_count;
  logic       reset_hold;
  logic       reset_hold_delayed;

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  ruo_sync u_sync (
    .clk      (clk),
    .data_in  (~reset_in_n),
    .data_out (reset_synced)
  );

  always_ff @(posedge clk) begin
    reset_seen <= reset_synced;
  end

  // --------------------------------------------------------------------------
  // Release stretch
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_seen)
      stretch_count <= 4'(STRETCH_CYCLES);
    else if (stretch_count != 4'd0)
      stretch_count <= stretch_count - 4'd1;
  end

  assign reset_hold = reset_seen | (stretch_count != 4'd0);

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // The output is two flops behind reset_hold, so reset_pending rises at
  // least two core cycles before reset_out_n falls. Port ready flops on the
  // divided clock use it to close before the logic behind them is reset.
  always_ff @(posedge clk) begin
    reset_hold_delayed <= reset_hold;
    reset_out_n        <= scan_mode | ~reset_hold_delayed;
  end

  assign reset_pending = ~scan_mode & (reset_hold | reset_hold_delayed);

endmodule
