// ----------------------------------------------------------------------------
// xcheck_bad_top.sv
// Small top that leaves mem1_valid unknown
// ----------------------------------------------------------------------------

module ruo_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  output logic         mem0_valid,
  input  logic         mem0_ready,
  output logic [127:0] mem0_data,
  output logic         mem1_valid,
  input  logic         mem1_ready,
  output logic [127:0] mem1_data,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         axi_clk_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [61:0]  scan_in,
  output logic [61:0]  scan_out
);

  logic       phase;
  logic [3:0] stretch;
  logic       in_reset;
  logic       got_address;
  logic       got_data;

  // reset stretch and divider
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      phase   <= 1'b0;
      stretch <= 4'd8;
    end else begin
      phase <= ~phase;
      if (stretch != 4'd0)
        stretch <= stretch - 4'd1;
    end
  end

  assign in_reset    = stretch != 4'd0;
  assign axi_clk_out = phase;

  // ingress and egress
  always_ff @(posedge clk) begin
    rx_ready  <= !in_reset;
    mem0_data <= rx_data;
    mem1_data <= rx_data;
    if (in_reset) begin
      mem0_valid <= 1'b0;
    end else begin
      mem0_valid <= rx_valid && rx_ready;
      mem1_valid <= mem1_valid ^ (rx_valid && rx_ready);
    end
  end

  // register interface, on the core edges that raise axi_clk_out
  always_ff @(posedge clk) begin
    if (in_reset) begin
      got_address  <= 1'b0;
      got_data     <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (!phase) begin
      if (s_axi_awvalid && s_axi_awready)
        got_address <= 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        got_data <= 1'b1;
      if (got_address && got_data) begin
        got_address  <= 1'b0;
        got_data     <= 1'b0;
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_awready = !in_reset && !got_address && !s_axi_bvalid;
  assign s_axi_wready  = !in_reset && !got_data && !s_axi_bvalid;
  assign s_axi_arready = !in_reset && !s_axi_rvalid;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = 32'h0;
  assign scan_out      = '0;

endmodule
