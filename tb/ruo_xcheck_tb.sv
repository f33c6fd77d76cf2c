// ----------------------------------------------------------------------------
// ruo_xcheck_tb.sv
// Unknown control outputs after the joint reset
// ----------------------------------------------------------------------------

module ruo_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLOCK_HALF_PS   = 533;
  localparam int RESET_CYCLES    = 16;
  localparam int IDLE_CYCLES     = 64;
  localparam int TRAFFIC_BEATS   = 160;
  localparam int DRAIN_CYCLES    = 200;
  localparam int AXI_LIMIT       = 64;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int OUTPUTS         = 9;

  // The divider phase is set as the synchronized joint reset ends, a few
  // cycles after the pins rise, so axi_clk_out is judged from this point on.
  localparam int PHASE_SETTLE_CYCLES = 8;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;

  logic         rx_valid;
  wire          rx_ready;
  logic [127:0] rx_data;

  wire          mem0_valid;
  logic         mem0_ready;
  wire  [127:0] mem0_data;
  wire          mem1_valid;
  logic         mem1_ready;
  wire  [127:0] mem1_data;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          axi_clk_out;

  logic         scan_en;
  logic         scan_mode;
  logic [65:0]  scan_in;
  wire  [65:0]  scan_out;

  ruo_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .mem0_valid    (mem0_valid),
    .mem0_ready    (mem0_ready),
    .mem0_data     (mem0_data),
    .mem1_valid    (mem1_valid),
    .mem1_ready    (mem1_ready),
    .mem1_data     (mem1_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .axi_clk_out   (axi_clk_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLOCK_HALF_PS) clk = ~clk;

  // ==========================================================================
  // Output watch
  // ==========================================================================

  string  output_names [OUTPUTS] = '{"rx_ready", "mem0_valid", "mem1_valid",
                                     "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                     "s_axi_arready", "s_axi_rvalid", "axi_clk_out"};
  int     unknown_count [OUTPUTS];
  longint first_unknown_ps [OUTPUTS];
  logic   watch_controls  = 1'b0;
  logic   watch_clock     = 1'b0;
  int     samples         = 0;
  int     protocol_errors = 0;
  int     beats_accepted  = 0;
  int     atomics_sent    = 0;

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {axi_clk_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
            s_axi_awready, mem1_valid, mem0_valid, rx_ready};
  endfunction

  // Sample a quarter cycle after each clock edge, when every output has settled.
  always @(clk) begin
    #(CLOCK_HALF_PS / 2);
    if (watch_controls) begin
      logic [OUTPUTS-1:0] levels;
      levels = control_outputs();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (index == OUTPUTS - 1 && !watch_clock)
          continue;
        if ($isunknown(levels[index])) begin
          if (unknown_count[index] == 0)
            first_unknown_ps[index] = $time;
          unknown_count[index]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (watch_controls) begin
      beats_accepted += int'(rx_valid && rx_ready === 1'b1);
      atomics_sent   += int'(mem0_valid === 1'b1 && mem0_ready) + int'(mem1_valid === 1'b1 && mem1_ready);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Inputs change at the falling edge of the forwarded clock, and a handshake
  // is taken when valid and ready are both high at that point.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken = 0;
    bit data_taken    = 0;
    int waited        = 0;
    @(negedge axi_clk_out);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!(address_taken && data_taken && s_axi_bvalid === 1'b1)) begin
      if (waited++ == AXI_LIMIT) begin
        $display("ERROR write of 0x%03h not completed in %0d cycles", address, AXI_LIMIT);
        protocol_errors++;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)   data_taken = 1;
      @(negedge axi_clk_out);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid  = 1'b0;
    end
    @(negedge axi_clk_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    @(negedge axi_clk_out);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!(s_axi_arvalid === 1'b0 && s_axi_rvalid === 1'b1)) begin
      if (waited++ == AXI_LIMIT) begin
        $display("ERROR read of 0x%03h not completed in %0d cycles", address, AXI_LIMIT);
        protocol_errors++;
        break;
      end
      if (s_axi_arready === 1'b1) begin
        @(negedge axi_clk_out);
        s_axi_arvalid = 1'b0;
      end else begin
        @(negedge axi_clk_out);
      end
    end
    @(negedge axi_clk_out);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  function automatic logic [63:0] random_update(int kernel);
    logic [27:0] vertex;
    logic [31:0] operand;
    vertex  = 28'($urandom_range(0, 4095));
    operand = $urandom;
    return {4'(kernel), operand, vertex};
  endfunction

  task automatic send_beats(int beats);
    int sent = 0;
    while (sent < beats) begin
      @(negedge clk);
      if (rx_valid && rx_ready === 1'b1)
        sent++;
      rx_valid   = ($urandom_range(0, 3) != 0) && (sent < beats);
      rx_data    = {random_update($urandom_range(0, 3)), random_update($urandom_range(0, 3))};
      mem0_ready = $urandom_range(0, 3) != 0;
      mem1_ready = $urandom_range(0, 3) != 0;
    end
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  task automatic program_kernels();
    for (int kernel = 0; kernel < 4; kernel++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(16 * kernel);
      axi_write(base,         32'h0010_0000 * (kernel + 1));
      axi_write(base + 12'h4, 32'h0);
      axi_write(base + 12'h8, {16'h0, 8'(8'h40 + kernel), 2'b0, 2'd2, 1'b0, 3'(kernel == 3 ? 4 : kernel)});
    end
  endtask

  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    rx_valid      = 1'b0;
    rx_data       = '0;
    mem0_ready    = 1'b1;
    mem1_ready    = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    // joint reset at its minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    watch_controls = 1'b1;
    rst_n          = 1'b1;
    axi_rst_n      = 1'b1;
    core_cycles(PHASE_SETTLE_CYCLES);
    watch_clock = 1'b1;

    // idle engine
    core_cycles(IDLE_CYCLES);
    axi_read(12'h004);

    // configuration
    program_kernels();
    axi_write(12'h00C, 32'd2);

    // traffic with register reads alongside
    fork
      send_beats(TRAFFIC_BEATS);
      begin
        axi_read(12'h030);
        axi_read(12'h004);
        axi_read(12'h7F0);
      end
    join

    // drain to idle
    axi_write(12'h000, 32'h1);
    mem0_ready = 1'b1;
    mem1_ready = 1'b1;
    core_cycles(DRAIN_CYCLES);
    axi_read(12'h004);
    axi_read(12'h038);

    print_result();
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the run did not end in %0d core cycles", WATCHDOG_CYCLES);
    $display("0 passed, 1 failed");
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic print_result();
    int passed = 0;
    int failed = 0;
    $display("samples %0d, beats accepted %0d, atomics sent %0d", samples, beats_accepted, atomics_sent);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("PASS %s never unknown", output_names[index]);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d samples, first at %0d ps",
                 output_names[index], unknown_count[index], first_unknown_ps[index]);
        failed++;
      end
    end
    if (samples == 0 || beats_accepted == 0 || protocol_errors != 0) begin
      $display("FAIL run: %0d samples, %0d beats, %0d protocol errors", samples, beats_accepted, protocol_errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("unknown control outputs after reset");
  endtask

endmodule
