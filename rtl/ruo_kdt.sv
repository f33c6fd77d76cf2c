// ----------------------------------------------------------------------------
// ruo_kdt.sv
// Kernel descriptor table
// ----------------------------------------------------------------------------

module ruo_kdt
  import ruo_pkg::*;
(
  input  logic                                clk,
  input  logic                                write_enable,
  input  logic [KID_W-1:0]                    write_index,
  input  logic [DESC_W-1:0]                   write_data,
  input  logic [2*LANES-1:0][KID_W-1:0]       read_index,
  output logic [2*LANES-1:0][DESC_W-1:0]      read_data
);

  // The table has no reset. Descriptors survive a core reset and are
  // written only through write_enable.
  logic [DESC_W-1:0] descriptor [KERNELS];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      descriptor[write_index] <= write_data;
    end
  end

  // read ports
  always_comb begin
    for (int port = 0; port < 2 * LANES; port++) begin
      read_data[port] = descriptor[read_index[port]];
    end
  end

endmodule
