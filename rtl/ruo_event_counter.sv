// ----------------------------------------------------------------------------
// ruo_event_counter.sv
// Wrapping 32-bit counter stepping by up to two
// ----------------------------------------------------------------------------

module ruo_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  step,
  output logic [31:0] count
);

  localparam int SEGMENTS = 4;

  logic [SEGMENTS-1:0][7:0] segment;
  logic [SEGMENTS-1:0][7:0] segment_next;
  logic [SEGMENTS-1:0]      carry;
  logic [SEGMENTS-2:1]      segment_full;
  logic                     low_at_254;
  logic                     low_at_255;

  // The counter is kept in 8-bit segments. Each carry comes from flags
  // registered one cycle early, so no carry chain runs across all 32 bits
  // in one cycle. All segments change on the same edge and a read is exact.
  assign carry[0] = 1'b0;
  assign carry[1] = (low_at_255 & (step != 2'd0)) | (low_at_254 & (step == 2'd2));

  for (genvar index = 2; index < SEGMENTS; index++) begin : g_carry
    assign carry[index] = carry[index-1] & segment_full[index-1];
  end

  always_comb begin
    segment_next[0] = segment[0] + {6'd0, step};
    for (int index = 1; index < SEGMENTS; index++) begin
      segment_next[index] = segment[index] + {7'd0, carry[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment      <= '0;
      segment_full <= '0;
      low_at_254   <= 1'b0;
      low_at_255   <= 1'b0;
    end else begin
      segment    <= segment_next;
      low_at_254 <= segment_next[0] == 8'd254;
      low_at_255 <= segment_next[0] == 8'd255;
      for (int index = 1; index < SEGMENTS - 1; index++) begin
        segment_full[index] <= segment_next[index] == 8'hFF;
      end
    end
  end

  assign count = segment;

endmodule
