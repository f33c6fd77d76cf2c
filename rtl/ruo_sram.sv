// ----------------------------------------------------------------------------
// ruo_sram.sv
// Register file macro with gated read and write clocks
// ----------------------------------------------------------------------------

module ruo_sram
  import ruo_pkg::*;
(
  input  logic                clk,
  input  logic                test_en,
  input  logic                ren,
  input  logic [ROW_BITS-1:0] raddr,
  output logic [UPD_W-1:0]    rdata,
  input  logic                wen,
  input  logic [ROW_BITS-1:0] waddr,
  input  logic [UPD_W-1:0]    wdata
);

  localparam int MACRO_ROW_BITS = 7;

  logic read_clk;
  logic write_clk;

  ruo_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  ruo_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_mem (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (MACRO_ROW_BITS'(raddr)),
    .waddr_in  (MACRO_ROW_BITS'(waddr)),
    .wdata_in  (wdata),
    .wmask_in  ({UPD_W{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
