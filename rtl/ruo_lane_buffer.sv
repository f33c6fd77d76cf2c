// ----------------------------------------------------------------------------
// ruo_lane_buffer.sv
// Per-bank update buffer with credit return
// ----------------------------------------------------------------------------

module ruo_lane_buffer
  import ruo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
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

  logic [UPD_W-1:0]        entry_data [LANE_CREDITS];
  logic [LANE_CREDITS-1:0] entry_last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // storage
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_data[write_pointer] <= write_data;
      entry_last[write_pointer] <= write_last;
    end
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
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];

endmodule
