// ----------------------------------------------------------------------------
// ruo_collar.sv
// Function and BIST access to one SRAM
// ----------------------------------------------------------------------------

module ruo_collar
  import ruo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_sel,
  input  logic                bist_start,

  // function side
  input  logic                func_ren,
  input  logic [ROW_BITS-1:0] func_raddr,
  input  logic                func_wen,
  input  logic [ROW_BITS-1:0] func_waddr,
  input  logic [UPD_W-1:0]    func_wdata,

  // BIST side
  input  logic                test_ren,
  input  logic                test_wen,
  input  logic [ROW_BITS-1:0] test_addr,
  input  logic                test_even,
  input  logic                test_odd,
  input  logic                compare_en,
  input  logic                compare_even,
  input  logic                compare_odd,
  output logic                fail,

  // SRAM pins
  output logic                sram_ren,
  output logic [ROW_BITS-1:0] sram_raddr,
  output logic                sram_wen,
  output logic [ROW_BITS-1:0] sram_waddr,
  output logic [UPD_W-1:0]    sram_wdata,
  input  logic [UPD_W-1:0]    sram_rdata
);

  logic [UPD_W-1:0] test_word;
  logic [UPD_W-1:0] expected_word;
  logic             mismatch;

  // input select
  assign test_word  = {(UPD_W / 2){test_odd, test_even}};
  assign sram_ren   = bist_sel ? test_ren  : func_ren;
  assign sram_raddr = bist_sel ? test_addr : func_raddr;
  assign sram_wen   = bist_sel ? test_wen  : func_wen;
  assign sram_waddr = bist_sel ? test_addr : func_waddr;
  assign sram_wdata = bist_sel ? test_word : func_wdata;

  // Read data is only observed here. The drain takes it from the macro
  // pins directly, so the comparator is off the functional path.
  assign expected_word = {(UPD_W / 2){compare_odd, compare_even}};
  assign mismatch      = compare_en && (sram_rdata != expected_word);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (bist_start)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
