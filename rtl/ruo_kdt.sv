// ----------------------------------------------------------------------------
// ruo_kdt.sv
// Kernel descriptor table
// ----------------------------------------------------------------------------

module ruo_kdt
  import ruo_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                write_enable,
  input  logic [KID_W-1:0]                    write_index,
  input  logic [DESC_W-1:0]                   write_data,
  input  logic [2*LANES-1:0][KID_W-1:0]       read_index,
  output logic [2*LANES-1:0][DESC_W-1:0]      read_data
);

  logic [DESC_W-1:0] descriptor [KERNELS];

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The table has no reset, so descriptors survive a core reset. A kernel
  // must be written before its first update, because an unwritten reduction
  // code is unknown in a four-state simulation.
  for (genvar k = 0; k < KERNELS; k++) begin : g_entry
    logic              select;
    logic              entry_clk;
    logic [DESC_W-1:0] fields;

    assign select = write_enable && (write_index == KID_W'(k));

    ruo_clock_gate u_gate (
      .clk         (clk),
      .enable      (select),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= write_data;
    end

    assign descriptor[k] = fields;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  always_comb begin
    for (int port = 0; port < 2 * LANES; port++) begin
      read_data[port] = descriptor[read_index[port]];
    end
  end

endmodule
