// ----------------------------------------------------------------------------
// ruo_apply.sv
// Apply engine partition
// ----------------------------------------------------------------------------

module ruo_apply
  import ruo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [APPLY_CHAINS-1:0] scan_in,
  output logic [APPLY_CHAINS-1:0] scan_out,

  input  logic                    drn0_valid,
  input  logic [UPD_W-1:0]        drn0_data,
  input  logic                    drn0_last,
  output logic                    drn0_credit,
  input  logic                    drn1_valid,
  input  logic [UPD_W-1:0]        drn1_data,
  input  logic                    drn1_last,
  output logic                    drn1_credit,
  input  logic                    drn2_valid,
  input  logic [UPD_W-1:0]        drn2_data,
  input  logic                    drn2_last,
  output logic                    drn2_credit,
  input  logic                    drn3_valid,
  input  logic [UPD_W-1:0]        drn3_data,
  input  logic                    drn3_last,
  output logic                    drn3_credit,

  output logic                    mem0_valid,
  input  logic                    mem0_ready,
  output logic [127:0]            mem0_data,
  output logic                    mem1_valid,
  input  logic                    mem1_ready,
  output logic [127:0]            mem1_data,

  input  logic                    kdt_we,
  input  logic [KID_W-1:0]        kdt_index,
  input  logic [DESC_W-1:0]       kdt_data,

  output logic [LANES-1:0]        stat_combined,
  output logic [LANES-1:0]        stat_sent,
  output logic                    stat_idle
);

  // chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Descriptor table
  // ==========================================================================

  logic [2*LANES-1:0][KID_W-1:0]  read_kernel;
  logic [2*LANES-1:0][DESC_W-1:0] read_descriptor;

  ruo_kdt u_kdt (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (kdt_we),
    .write_index  (kdt_index),
    .write_data   (kdt_data),
    .read_index   (read_kernel),
    .read_data    (read_descriptor)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0] lane_empty;

  ruo_apply_lane u_lane0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .drn_valid         ({drn1_valid, drn0_valid}),
    .drn_data          ({drn1_data, drn0_data}),
    .drn_last          ({drn1_last, drn0_last}),
    .drn_credit        ({drn1_credit, drn0_credit}),
    .match_kernel      (read_kernel[0]),
    .match_reduction   (read_descriptor[0][DESC_RED_LSB +: 3]),
    .egress_kernel     (read_kernel[1]),
    .egress_descriptor (read_descriptor[1]),
    .mem_valid         (mem0_valid),
    .mem_ready         (mem0_ready),
    .mem_data          (mem0_data),
    .stat_combined     (stat_combined[0]),
    .stat_sent         (stat_sent[0]),
    .empty             (lane_empty[0])
  );

  ruo_apply_lane u_lane1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .drn_valid         ({drn3_valid, drn2_valid}),
    .drn_data          ({drn3_data, drn2_data}),
    .drn_last          ({drn3_last, drn2_last}),
    .drn_credit        ({drn3_credit, drn2_credit}),
    .match_kernel      (read_kernel[2]),
    .match_reduction   (read_descriptor[2][DESC_RED_LSB +: 3]),
    .egress_kernel     (read_kernel[3]),
    .egress_descriptor (read_descriptor[3]),
    .mem_valid         (mem1_valid),
    .mem_ready         (mem1_ready),
    .mem_data          (mem1_data),
    .stat_combined     (stat_combined[1]),
    .stat_sent         (stat_sent[1]),
    .empty             (lane_empty[1])
  );

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= &lane_empty;
    end
  end

endmodule
