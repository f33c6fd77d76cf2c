// ----------------------------------------------------------------------------
// ruo_axi_slave.sv
// AXI4-Lite slave, one transfer per direction
// ----------------------------------------------------------------------------

module ruo_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_enable,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic        write_low_byte,
  input  logic        write_error,
  output logic [11:2] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic read_enable;
  logic unused_bits;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake  = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // Registers are decoded by word, and every read/write field lies in the
  // lowest byte, so these bits are never used.
  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wstrb[3:1]};

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  // The write is carried out once address and data are both held, in
  // whichever order they came.
  assign write_enable = aw_held & w_held;
  assign aw_held_next = (aw_held | aw_handshake) & ~write_enable;
  assign w_held_next  = (w_held | w_handshake) & ~write_enable;
  assign bvalid_next  = write_enable | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge clk) begin
    if (aw_handshake)
      write_address <= s_axi_awaddr[11:2];
    if (w_handshake) begin
      write_data     <= s_axi_wdata;
      write_low_byte <= s_axi_wstrb[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= accept_enable & ~aw_held_next & ~bvalid_next;
      s_axi_wready  <= accept_enable & ~w_held_next & ~bvalid_next;
      s_axi_bvalid  <= bvalid_next;
      if (write_enable)
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  assign read_enable  = ar_held;
  assign ar_held_next = ar_handshake;
  assign rvalid_next  = read_enable | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (ar_handshake)
      read_address <= s_axi_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held       <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      ar_held       <= ar_held_next;
      s_axi_arready <= accept_enable & ~ar_held_next & ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (read_enable) begin
        s_axi_rdata <= read_data;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

endmodule
