// ----------------------------------------------------------------------------
// ruo_core_config.sv
// Register values into the core domain
// ----------------------------------------------------------------------------

module ruo_core_config
  import ruo_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     div_phase,

  input  logic                     ctrl_drain_all,
  input  logic                     force_drain,
  input  logic [4:0]               range_shift,
  input  logic [AGE_BITS-1:0]      age_limit,
  input  logic [4:0]               low_water,
  input  logic                     mbist_request,
  input  logic                     kdt_commit,
  input  logic [3:0]               kdt_commit_index,
  input  logic [DESC_W-1:0]        kdt_commit_data,

  output logic                     mbist_start,
  output logic                     cfg_drain_all,
  output logic [4:0]               cfg_range_shift,
  output logic [AGE_BITS-1:0]      cfg_age_limit,
  output logic [4:0]               cfg_low_water,
  output logic                     kdt_we,
  output logic [3:0]               kdt_index,
  output logic [DESC_W-1:0]        kdt_data
);

  logic kdt_take;

  // --------------------------------------------------------------------------
  // Pulses from the register interface
  // --------------------------------------------------------------------------

  // A pulse on the divided clock lasts two core cycles. Only the second,
  // in which div_phase is high, is taken, so each write gives one pulse.
  assign mbist_start = mbist_request & div_phase;
  assign kdt_take    = kdt_commit & div_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      kdt_we <= 1'b0;
    else
      kdt_we <= kdt_take;
  end

  always_ff @(posedge clk) begin
    if (kdt_take) begin
      kdt_index <= kdt_commit_index;
      kdt_data  <= kdt_commit_data;
    end
  end

  // --------------------------------------------------------------------------
  // Static configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_drain_all <= 1'b0;
    else
      cfg_drain_all <= ctrl_drain_all | force_drain;
  end

  always_ff @(posedge clk) begin
    cfg_range_shift <= range_shift;
    cfg_age_limit   <= age_limit;
    cfg_low_water   <= low_water;
  end

endmodule
