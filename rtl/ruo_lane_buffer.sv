// ----------------------------------------------------------------------------
// ruo_lane_buffer.sv
// Per-bank update buffer with credit return
// ----------------------------------------------------------------------------

module ruo_lane_buffer
  import ruo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [UPD_W-1:0] write_data,
  input  logic             write_last,
  input  logic             pop,
  output logic             nonempty,
  output logic [UPD_W-1:0] head_data,
  output logic             head_last,
  output logic             credit
);

  // Depth equals the bank's credit count, so a write never finds the buffer full.
  localparam int POINTER_BITS = 3;

  logic [UPD_W:0]          entry [LANE_CREDITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // storage, gated per entry
  for (genvar e = 0; e < LANE_CREDITS; e++) begin : g_entry
    logic           entry_clk;
    logic [UPD_W:0] stored;

    ruo_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_last, write_data};
    end

    assign entry[e] = stored;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      count         <= count + (POINTER_BITS + 1)'(write_valid) - (POINTER_BITS + 1)'(pop);
      credit        <= pop;
    end
  end

  assign nonempty  = count != '0;
  assign {head_last, head_data} = entry[read_pointer];

endmodule
