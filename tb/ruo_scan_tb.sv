// ----------------------------------------------------------------------------
// ruo_scan_tb.sv
// Scan shift through every chain of one level
// ----------------------------------------------------------------------------

module ruo_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter string LEVEL = "ruo_top";

  localparam int CHAINS = LEVEL == "ruo_bank"  ? 10 :
                          LEVEL == "ruo_apply" ? 18 : 66;

  localparam int CLOCK_HALF_PS = 2500;
  localparam int CHAIN_LIMIT   = 400;
  localparam int SEARCH_CYCLES = 1024;
  localparam int PATTERN_BITS  = 64;
  localparam int SHIFT_CYCLES  = SEARCH_CYCLES + PATTERN_BITS;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Only the scan and clock ports are driven. Every other input stays
  // unknown, which a shift must never see.
  generate
    if (LEVEL == "ruo_bank") begin : g_level
      ruo_bank dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
      );
    end else if (LEVEL == "ruo_apply") begin : g_level
      ruo_apply dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
      );
    end else begin : g_level
      ruo_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .axi_rst_n (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
      );
    end
  endgenerate

  always #(CLOCK_HALF_PS) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] pattern  [PATTERN_BITS];
  logic [CHAINS-1:0] observed [SHIFT_CYCLES];
  logic [CHAINS-1:0] before_shift;

  // Bit n of a chain's pattern is applied ahead of rising edge n and leaves
  // a chain of L flops in the sample after edge n + L - 1.
  initial begin
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[bit_index][chain] = 1'($urandom);

    rst_n     = 1'b1;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = pattern[0];
    #(CLOCK_HALF_PS / 2);
    before_shift = scan_out;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = cycle + 1 < PATTERN_BITS ? pattern[cycle + 1] : '0;
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic check_chains();
    int passed = 0;
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length = -1;
      logic  inverted;
      int    mismatches = 0;
      string verdict = "";

      if (!$isunknown(before_shift[chain])) begin
        verdict = "known before any shift, so no flop drives it";
      end else begin
        for (int cycle = 0; cycle < SEARCH_CYCLES && length < 0; cycle++)
          if (!$isunknown(observed[cycle][chain]))
            length = cycle + 1;
        if (length < 0)
          verdict = $sformatf("no pattern bit arrived in %0d cycles", SEARCH_CYCLES);
      end

      if (length > 0) begin
        inverted = observed[length - 1][chain] ^ pattern[0][chain];
        for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
          if (observed[length - 1 + bit_index][chain] !== (pattern[bit_index][chain] ^ inverted))
            mismatches++;
        if (mismatches != 0)
          verdict = $sformatf("%0d of %0d bits wrong after %0d cycles", mismatches, PATTERN_BITS, length);
        else if (length > CHAIN_LIMIT)
          verdict = $sformatf("length %0d shifts intact but is over the limit of %0d", length, CHAIN_LIMIT);
      end

      if (verdict == "") begin
        $display("PASS chain %0d length %0d %s", chain, length, inverted ? "inverting" : "non-inverting");
        passed++;
      end else begin
        $display("FAIL chain %0d %s", chain, verdict);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("chains failing the shift: %0d", failed);
  endtask

endmodule
