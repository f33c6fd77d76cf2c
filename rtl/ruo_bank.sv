// ----------------------------------------------------------------------------
// ruo_bank.sv
// Bucket bank partition
// ----------------------------------------------------------------------------

module ruo_bank
  import ruo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic [1:0]             enq_valid,
  input  logic [127:0]           enq_data,
  input  logic [11:0]            enq_bucket,
  output logic [1:0]             enq_credit,

  output logic                   drn_valid,
  output logic [63:0]            drn_data,
  output logic                   drn_last,
  input  logic                   drn_credit,

  input  logic [7:0]             cfg_age_limit,
  input  logic [4:0]             cfg_low_water,
  input  logic                   cfg_drain_all,

  input  logic                   bist_sel,
  input  logic                   bist_start,
  input  logic                   bist_clear,
  output logic                   bist_done,
  output logic [7:0]             bist_fail,

  output logic                   stat_idle
);

  logic [AGE_BITS-1:0]             age_limit;
  logic [SLOT_BITS:0]              low_water;
  logic                            drain_all;
  logic                            test_select;
  logic                            test_start;
  logic                            test_clear;

  logic [BUCKET_BITS-1:0]          enq_bucket0;
  logic [BUCKET_BITS-1:0]          enq_bucket1;
  logic                            enq_accept0;
  logic                            enq_accept1;
  logic [SLOT_BITS-1:0]            enq_tail0;
  logic [SLOT_BITS-1:0]            enq_tail1;
  logic                            enq_full0;
  logic                            enq_almost_full0;
  logic                            enq_full1;
  logic                            enqueue_idle;

  logic [BUCKETS-1:0]              eligible;
  logic                            any_nonempty;
  logic                            allow;
  logic                            grant_valid;
  logic [BUCKET_BITS-1:0]          grant_bucket;
  logic [SLOT_BITS-1:0]            grant_head;
  logic [SLOT_BITS:0]              grant_count;
  logic                            read_issue;
  logic [BUCKET_BITS-1:0]          read_bucket;
  logic                            drain_busy;
  logic [BUCKET_BITS-1:0]          drain_bucket;
  logic                            drain_idle;

  logic [SRAMS-1:0]                func_wen;
  logic [SRAMS-1:0][ROW_BITS-1:0]  func_waddr;
  logic [SRAMS-1:0][UPD_W-1:0]     func_wdata;
  logic [SRAMS-1:0]                func_ren;
  logic [ROW_BITS-1:0]             func_raddr;

  logic                            test_ren;
  logic                            test_wen;
  logic [ROW_BITS-1:0]             test_addr;
  logic                            test_even;
  logic                            test_odd;
  logic                            compare_en;
  logic                            compare_even;
  logic                            compare_odd;

  logic [SRAMS-1:0]                sram_ren;
  logic [SRAMS-1:0][ROW_BITS-1:0]  sram_raddr;
  logic [SRAMS-1:0]                sram_wen;
  logic [SRAMS-1:0][ROW_BITS-1:0]  sram_waddr;
  logic [SRAMS-1:0][UPD_W-1:0]     sram_wdata;
  logic [SRAMS-1:0][UPD_W-1:0]     sram_rdata;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Control inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit   <= '0;
      low_water   <= '0;
      drain_all   <= 1'b0;
      test_select <= 1'b0;
      test_start  <= 1'b0;
      test_clear  <= 1'b0;
    end else begin
      age_limit   <= cfg_age_limit;
      low_water   <= cfg_low_water;
      drain_all   <= cfg_drain_all;
      test_select <= bist_sel;
      test_start  <= bist_start;
      test_clear  <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Enqueue
  // --------------------------------------------------------------------------

  ruo_bank_enqueue u_enqueue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enq_valid    (enq_valid),
    .enq_data     (enq_data),
    .enq_bucket   (enq_bucket),
    .enq_credit   (enq_credit),
    .bucket0      (enq_bucket0),
    .bucket1      (enq_bucket1),
    .accept0      (enq_accept0),
    .accept1      (enq_accept1),
    .tail0        (enq_tail0),
    .tail1        (enq_tail1),
    .full0        (enq_full0),
    .almost_full0 (enq_almost_full0),
    .full1        (enq_full1),
    .write_en     (func_wen),
    .write_row    (func_waddr),
    .write_data   (func_wdata),
    .idle         (enqueue_idle)
  );

  // --------------------------------------------------------------------------
  // Bucket pointers
  // --------------------------------------------------------------------------

  ruo_bank_pointers u_pointers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (test_clear),
    .age_limit        (age_limit),
    .low_water        (low_water),
    .drain_all        (drain_all),
    .enq_bucket0      (enq_bucket0),
    .enq_bucket1      (enq_bucket1),
    .enq_accept0      (enq_accept0),
    .enq_accept1      (enq_accept1),
    .enq_tail0        (enq_tail0),
    .enq_tail1        (enq_tail1),
    .enq_full0        (enq_full0),
    .enq_almost_full0 (enq_almost_full0),
    .enq_full1        (enq_full1),
    .grant_valid      (grant_valid),
    .grant_bucket     (grant_bucket),
    .grant_head       (grant_head),
    .grant_count      (grant_count),
    .read_issue       (read_issue),
    .read_bucket      (read_bucket),
    .drain_busy       (drain_busy),
    .drain_bucket     (drain_bucket),
    .eligible         (eligible),
    .any_nonempty     (any_nonempty)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  ruo_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .eligible     (eligible),
    .allow        (allow),
    .grant_valid  (grant_valid),
    .grant_bucket (grant_bucket)
  );

  ruo_bank_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_bucket (grant_bucket),
    .grant_head   (grant_head),
    .grant_count  (grant_count),
    .allow        (allow),
    .read_issue   (read_issue),
    .read_bucket  (read_bucket),
    .drain_busy   (drain_busy),
    .drain_bucket (drain_bucket),
    .read_en      (func_ren),
    .read_row     (func_raddr),
    .read_data    (sram_rdata),
    .drn_valid    (drn_valid),
    .drn_data     (drn_data),
    .drn_last     (drn_last),
    .drn_credit   (drn_credit),
    .idle         (drain_idle)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  ruo_bank_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .start_request (bist_start),
    .test_ren      (test_ren),
    .test_wen      (test_wen),
    .test_addr     (test_addr),
    .test_even     (test_even),
    .test_odd      (test_odd),
    .compare_en    (compare_en),
    .compare_even  (compare_even),
    .compare_odd   (compare_odd),
    .done          (bist_done)
  );

  for (genvar s = 0; s < SRAMS; s++) begin : gen_collar
    ruo_collar u_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .bist_sel     (test_select),
      .bist_start   (test_start),
      .func_ren     (func_ren[s]),
      .func_raddr   (func_raddr),
      .func_wen     (func_wen[s]),
      .func_waddr   (func_waddr[s]),
      .func_wdata   (func_wdata[s]),
      .test_ren     (test_ren),
      .test_wen     (test_wen),
      .test_addr    (test_addr),
      .test_even    (test_even),
      .test_odd     (test_odd),
      .compare_en   (compare_en),
      .compare_even (compare_even),
      .compare_odd  (compare_odd),
      .fail         (bist_fail[s]),
      .sram_ren     (sram_ren[s]),
      .sram_raddr   (sram_raddr[s]),
      .sram_wen     (sram_wen[s]),
      .sram_waddr   (sram_waddr[s]),
      .sram_wdata   (sram_wdata[s]),
      .sram_rdata   (sram_rdata[s])
    );
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  // Instances are written out so that the macros keep fixed names.
  ruo_sram u_sram0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[0]),
    .raddr   (sram_raddr[0]),
    .rdata   (sram_rdata[0]),
    .wen     (sram_wen[0]),
    .waddr   (sram_waddr[0]),
    .wdata   (sram_wdata[0])
  );

  ruo_sram u_sram1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[1]),
    .raddr   (sram_raddr[1]),
    .rdata   (sram_rdata[1]),
    .wen     (sram_wen[1]),
    .waddr   (sram_waddr[1]),
    .wdata   (sram_wdata[1])
  );

  ruo_sram u_sram2 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[2]),
    .raddr   (sram_raddr[2]),
    .rdata   (sram_rdata[2]),
    .wen     (sram_wen[2]),
    .waddr   (sram_waddr[2]),
    .wdata   (sram_wdata[2])
  );

  ruo_sram u_sram3 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[3]),
    .raddr   (sram_raddr[3]),
    .rdata   (sram_rdata[3]),
    .wen     (sram_wen[3]),
    .waddr   (sram_waddr[3]),
    .wdata   (sram_wdata[3])
  );

  ruo_sram u_sram4 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[4]),
    .raddr   (sram_raddr[4]),
    .rdata   (sram_rdata[4]),
    .wen     (sram_wen[4]),
    .waddr   (sram_waddr[4]),
    .wdata   (sram_wdata[4])
  );

  ruo_sram u_sram5 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[5]),
    .raddr   (sram_raddr[5]),
    .rdata   (sram_rdata[5]),
    .wen     (sram_wen[5]),
    .waddr   (sram_waddr[5]),
    .wdata   (sram_wdata[5])
  );

  ruo_sram u_sram6 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[6]),
    .raddr   (sram_raddr[6]),
    .rdata   (sram_rdata[6]),
    .wen     (sram_wen[6]),
    .waddr   (sram_waddr[6]),
    .wdata   (sram_wdata[6])
  );

  ruo_sram u_sram7 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (sram_ren[7]),
    .raddr   (sram_raddr[7]),
    .rdata   (sram_rdata[7]),
    .wen     (sram_wen[7]),
    .waddr   (sram_waddr[7]),
    .wdata   (sram_wdata[7])
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_idle <= 1'b0;
    else
      stat_idle <= enqueue_idle && drain_idle && !any_nonempty;
  end

endmodule
