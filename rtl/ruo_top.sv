// ----------------------------------------------------------------------------
// ruo_top.sv
// Remote-update offload engine top level
// ----------------------------------------------------------------------------

module ruo_top
  import ruo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [127:0]           rx_data,

  output logic                   mem0_valid,
  input  logic                   mem0_ready,
  output logic [127:0]           mem0_data,
  output logic                   mem1_valid,
  input  logic                   mem1_ready,
  output logic [127:0]           mem1_data,

  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   axi_clk_out,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN_LSB = BANKS * BANK_CHAINS + APPLY_CHAINS;

  // clocks and resets
  logic                        axi_clk;
  logic                        div_phase;
  logic                        core_reset_seen;
  logic                        core_reset_pending;
  logic                        core_rst_n;
  logic                        axi_reset_seen;
  logic                        axi_reset_pending;
  logic                        axi_rst_n_internal;
  logic                        axi_accept_enable;
  logic                        axi_port_open;
  logic                        slave_awready;
  logic                        slave_wready;
  logic                        slave_bvalid;
  logic                        slave_arready;
  logic                        slave_rvalid;

  // ingress and banks
  logic [BANKS-1:0][1:0]       enq_valid;
  logic [BANKS-1:0][127:0]     enq_data;
  logic [BANKS-1:0][11:0]      enq_bucket;
  logic [BANKS-1:0][1:0]       enq_credit;
  logic [BANKS-1:0]            drn_valid;
  logic [BANKS-1:0][63:0]      drn_data;
  logic [BANKS-1:0]            drn_last;
  logic [BANKS-1:0]            drn_credit;
  logic [BANKS-1:0]            bank_idle;
  logic                        apply_idle;
  logic                        ingress_close;
  logic                        ingress_accepted;
  logic                        ingress_empty;
  logic                        credits_full;

  // configuration
  logic                        cfg_drain_all;
  logic [4:0]                  cfg_range_shift;
  logic [AGE_BITS-1:0]         cfg_age_limit;
  logic [4:0]                  cfg_low_water;
  logic                        kdt_we;
  logic [3:0]                  kdt_index;
  logic [DESC_W-1:0]           kdt_data;

  // register interface
  logic                        write_enable;
  logic [11:2]                 write_address;
  logic [31:0]                 write_data;
  logic                        write_low_byte;
  logic                        write_error;
  logic [11:2]                 read_address;
  logic [31:0]                 read_data;
  logic                        read_error;
  logic                        ctrl_drain_all;
  logic [4:0]                  range_shift;
  logic [AGE_BITS-1:0]         age_limit;
  logic [4:0]                  low_water;
  logic                        mbist_request;
  logic                        kdt_commit;
  logic [3:0]                  kdt_commit_index;
  logic [DESC_W-1:0]           kdt_commit_data;

  // status, counters and MBIST
  logic                        engine_idle;
  logic                        idle;
  logic [LANES-1:0]            stat_combined;
  logic [LANES-1:0]            stat_sent;
  logic [31:0]                 accepted_count;
  logic [31:0]                 combined_count;
  logic [31:0]                 sent_count;
  logic                        mbist_start;
  logic                        mbist_busy;
  logic                        mbist_done;
  logic                        mbist_pass;
  logic [BANKS*SRAMS-1:0]      mbist_fail;
  logic                        force_drain;
  logic                        bist_sel;
  logic                        bist_start;
  logic                        bist_clear;
  logic [BANKS-1:0]            bist_done;
  logic [BANKS-1:0][SRAMS-1:0] bist_fail;
  logic                        top_scan_unused;

  // --------------------------------------------------------------------------
  // Resets and clocks
  // --------------------------------------------------------------------------

  ruo_reset_sync u_core_reset (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .reset_in_n    (rst_n),
    .reset_seen    (core_reset_seen),
    .reset_pending (core_reset_pending),
    .reset_out_n   (core_rst_n)
  );

  ruo_reset_sync u_axi_reset (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .reset_in_n    (axi_rst_n),
    .reset_seen    (axi_reset_seen),
    .reset_pending (axi_reset_pending),
    .reset_out_n   (axi_rst_n_internal)
  );

  ruo_clock_divider u_divider (
    .clk             (clk),
    .scan_en         (scan_en),
    .core_reset_seen (core_reset_seen),
    .axi_reset_seen  (axi_reset_seen),
    .div_phase       (div_phase),
    .axi_clk         (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  assign ingress_close = core_reset_pending | mbist_busy;

  ruo_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .close        (ingress_close),
    .range_shift  (cfg_range_shift),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .enq_valid    (enq_valid),
    .enq_data     (enq_data),
    .enq_bucket   (enq_bucket),
    .enq_credit   (enq_credit),
    .accepted     (ingress_accepted),
    .empty        (ingress_empty),
    .credits_full (credits_full)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  ruo_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[9:0]),
    .scan_out      (scan_out[9:0]),
    .enq_valid     (enq_valid[0]),
    .enq_data      (enq_data[0]),
    .enq_bucket    (enq_bucket[0]),
    .enq_credit    (enq_credit[0]),
    .drn_valid     (drn_valid[0]),
    .drn_data      (drn_data[0]),
    .drn_last      (drn_last[0]),
    .drn_credit    (drn_credit[0]),
    .cfg_age_limit (cfg_age_limit),
    .cfg_low_water (cfg_low_water),
    .cfg_drain_all (cfg_drain_all),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_clear    (bist_clear),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0]),
    .stat_idle     (bank_idle[0])
  );

  ruo_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:10]),
    .scan_out      (scan_out[19:10]),
    .enq_valid     (enq_valid[1]),
    .enq_data      (enq_data[1]),
    .enq_bucket    (enq_bucket[1]),
    .enq_credit    (enq_credit[1]),
    .drn_valid     (drn_valid[1]),
    .drn_data      (drn_data[1]),
    .drn_last      (drn_last[1]),
    .drn_credit    (drn_credit[1]),
    .cfg_age_limit (cfg_age_limit),
    .cfg_low_water (cfg_low_water),
    .cfg_drain_all (cfg_drain_all),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_clear    (bist_clear),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1]),
    .stat_idle     (bank_idle[1])
  );

  ruo_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[29:20]),
    .scan_out      (scan_out[29:20]),
    .enq_valid     (enq_valid[2]),
    .enq_data      (enq_data[2]),
    .enq_bucket    (enq_bucket[2]),
    .enq_credit    (enq_credit[2]),
    .drn_valid     (drn_valid[2]),
    .drn_data      (drn_data[2]),
    .drn_last      (drn_last[2]),
    .drn_credit    (drn_credit[2]),
    .cfg_age_limit (cfg_age_limit),
    .cfg_low_water (cfg_low_water),
    .cfg_drain_all (cfg_drain_all),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_clear    (bist_clear),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2]),
    .stat_idle     (bank_idle[2])
  );

  ruo_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[39:30]),
    .scan_out      (scan_out[39:30]),
    .enq_valid     (enq_valid[3]),
    .enq_data      (enq_data[3]),
    .enq_bucket    (enq_bucket[3]),
    .enq_credit    (enq_credit[3]),
    .drn_valid     (drn_valid[3]),
    .drn_data      (drn_data[3]),
    .drn_last      (drn_last[3]),
    .drn_credit    (drn_credit[3]),
    .cfg_age_limit (cfg_age_limit),
    .cfg_low_water (cfg_low_water),
    .cfg_drain_all (cfg_drain_all),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_clear    (bist_clear),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3]),
    .stat_idle     (bank_idle[3])
  );

  // --------------------------------------------------------------------------
  // Apply engine
  // --------------------------------------------------------------------------

  ruo_apply u_apply (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[TOP_CHAIN_LSB-1:BANKS*BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAIN_LSB-1:BANKS*BANK_CHAINS]),
    .drn0_valid    (drn_valid[0]),
    .drn0_data     (drn_data[0]),
    .drn0_last     (drn_last[0]),
    .drn0_credit   (drn_credit[0]),
    .drn1_valid    (drn_valid[1]),
    .drn1_data     (drn_data[1]),
    .drn1_last     (drn_last[1]),
    .drn1_credit   (drn_credit[1]),
    .drn2_valid    (drn_valid[2]),
    .drn2_data     (drn_data[2]),
    .drn2_last     (drn_last[2]),
    .drn2_credit   (drn_credit[2]),
    .drn3_valid    (drn_valid[3]),
    .drn3_data     (drn_data[3]),
    .drn3_last     (drn_last[3]),
    .drn3_credit   (drn_credit[3]),
    .mem0_valid    (mem0_valid),
    .mem0_ready    (mem0_ready),
    .mem0_data     (mem0_data),
    .mem1_valid    (mem1_valid),
    .mem1_ready    (mem1_ready),
    .mem1_data     (mem1_data),
    .kdt_we        (kdt_we),
    .kdt_index     (kdt_index),
    .kdt_data      (kdt_data),
    .stat_combined (stat_combined),
    .stat_sent     (stat_sent),
    .stat_idle     (apply_idle)
  );

  // --------------------------------------------------------------------------
  // Core-domain control
  // --------------------------------------------------------------------------

  ruo_core_config u_core_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .div_phase        (div_phase),
    .ctrl_drain_all   (ctrl_drain_all),
    .force_drain      (force_drain),
    .range_shift      (range_shift),
    .age_limit        (age_limit),
    .low_water        (low_water),
    .mbist_request    (mbist_request),
    .kdt_commit       (kdt_commit),
    .kdt_commit_index (kdt_commit_index),
    .kdt_commit_data  (kdt_commit_data),
    .mbist_start      (mbist_start),
    .cfg_drain_all    (cfg_drain_all),
    .cfg_range_shift  (cfg_range_shift),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_low_water    (cfg_low_water),
    .kdt_we           (kdt_we),
    .kdt_index        (kdt_index),
    .kdt_data         (kdt_data)
  );

  ruo_idle_monitor u_idle_monitor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ingress_empty (ingress_empty),
    .credits_full  (credits_full),
    .bank_idle     (bank_idle),
    .apply_idle    (apply_idle),
    .engine_idle   (engine_idle),
    .idle          (idle)
  );

  ruo_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .accepted       (ingress_accepted),
    .stat_combined  (stat_combined),
    .stat_sent      (stat_sent),
    .accepted_count (accepted_count),
    .combined_count (combined_count),
    .sent_count     (sent_count)
  );

  ruo_mbist_seq u_mbist_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start),
    .engine_idle (engine_idle),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .fail_bits   (mbist_fail),
    .force_drain (force_drain),
    .bist_sel    (bist_sel),
    .bist_start  (bist_start),
    .bist_clear  (bist_clear)
  );

  // --------------------------------------------------------------------------
  // Register interface (axi_clk)
  // --------------------------------------------------------------------------

  // Neither domain may take a transfer while it is in reset or about to be.
  assign axi_accept_enable = ~core_reset_pending & ~axi_reset_pending & core_rst_n & axi_rst_n_internal;

  ruo_axi_slave u_axi_slave (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n_internal),
    .accept_enable  (axi_accept_enable),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (slave_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (slave_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (slave_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (slave_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (slave_rvalid),
    .s_axi_rready   (s_axi_rready),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_low_byte (write_low_byte),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  // The handshake outputs are held low by a core clock flop until the AXI
  // domain has left its reset. The divided clock is unknown in a four-state
  // simulation until a joint reset ends, and this keeps the outputs known
  // through the whole reset. The flop follows the internal AXI reset one
  // core cycle later, so it opens no earlier than the slave's own flops.
  always_ff @(posedge clk) begin
    axi_port_open <= axi_rst_n_internal;
  end

  assign s_axi_awready = slave_awready & axi_port_open;
  assign s_axi_wready  = slave_wready & axi_port_open;
  assign s_axi_bvalid  = slave_bvalid & axi_port_open;
  assign s_axi_arready = slave_arready & axi_port_open;
  assign s_axi_rvalid  = slave_rvalid & axi_port_open;

  // The constraints give the path from axi_port_open to the pins two core
  // cycles. That holds because the gate closes only while axi_rst_n holds
  // the master in reset, and opens at an edge before which every handshake
  // output of the slave was low. A pin can then first rise at an edge of
  // axi_clk, launched with the slave's flop, and the master samples it at
  // the next one.
  gate_closes_in_reset: assert property (
    @(posedge clk) disable iff (scan_mode) $fell(axi_port_open) |-> !axi_rst_n
  ) else $error("axi_port_open closed while axi_rst_n was high");

  gate_opens_while_low: assert property (
    @(posedge clk) disable iff (scan_mode)
      $rose(axi_port_open) |-> !$past(slave_awready | slave_wready | slave_bvalid | slave_arready | slave_rvalid)
  ) else $error("axi_port_open opened while a slave handshake output was high");

  ruo_regs u_regs (
    .clk              (axi_clk),
    .rst_n            (axi_rst_n_internal),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_low_byte   (write_low_byte),
    .write_error      (write_error),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_error       (read_error),
    .ctrl_drain_all   (ctrl_drain_all),
    .range_shift      (range_shift),
    .age_limit        (age_limit),
    .low_water        (low_water),
    .mbist_request    (mbist_request),
    .kdt_commit       (kdt_commit),
    .kdt_commit_index (kdt_commit_index),
    .kdt_commit_data  (kdt_commit_data),
    .engine_idle      (idle),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .mbist_fail       (mbist_fail),
    .accepted_count   (accepted_count),
    .combined_count   (combined_count),
    .sent_count       (sent_count)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LSB] = '0;
  assign top_scan_unused = ^scan_in[SCAN_CHAINS-1:TOP_CHAIN_LSB];

endmodule
